First placement of the partition
================================

The first run of ``pbl_stream`` through detailed placement, at
``FFT_WIDTH`` 14 and with every unit at full size, judged the first
floorplan: the channel memory at the north-east corner with its pins south,
the sample memory at the south-west corner (MX, pins north) and the
spectrum memory above it (R0, pins south), with the 80 um channel between
the two holding their port registers.

=======================  ======================================
Item                     Result
=======================  ======================================
Synthesized cells        32,312, of which 6,381 registers
Placed instances         36,001, with 4,408 repair buffers
Core                     1,192.8 x 1,432.6 um, 52.0% at floorplan
Utilization placed       53.8%
Setup, slow, ideal       +0.589 ns, TNS 0
Hold, fast, ideal        -0.674 ns on 180 SRAM address and data pins
Congestion estimate      worst 117%, west mouth of the channel
=======================  ======================================

The worst setup paths were the engine's twiddle products (+0.59 ns), the
equalizer products (+0.68 ns), the refill (+0.70 ns) and the SRAM read
path (+0.93 ns). Nothing in the units' own logic needs an RTL change for
placement.

The placer put the front end in the north-west by the pins, the
reconstruction in the north centre under the channel memory, and the
engine east of and above the memory stack, next to the channel's east
mouth. The density and
congestion maps of the placement are in ``images/pbl_stream_place_placement.png``
and ``images/pbl_stream_place_rudy.png``. The congestion estimate's worst
bins sit at the channel's west mouth, where the sample and spectrum memory
port registers meet the front end's nets.

The hold misses were all on SRAM inputs driven by their port registers,
as the plan expected. They are the clock tree's work: each SRAM clock pin
is tapped ahead of its port registers, and the rest is padded (see
``04_stream_route.rst``).

Unchecked at this stage: shift-mode timing, extracted parasitics and the
fast corner's setup.
