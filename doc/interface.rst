======================
Palawan-PBL interfaces
======================

The block talks to the AFE through four source-synchronous lanes and to the
modem through one control stream in, two merged streams out and a register
port. All stream ports follow AXI4-Stream valid/ready rules. A beat presented
with TVALID is never withdrawn or changed before it is taken, and every stream
port passes through a register at its pin. The arithmetic behind the values
below is given in *Palawan-PBL specification*, Arithmetic.

Release 1.1 keeps every port and register of release 1.0 and adds the field
``DETECT.hang``. Where the two releases differ, the release is named. Release
1.2's 160 MHz grade is release 1.1 with ``core_clk`` at 6.25 ns. Its ports,
registers, handshakes and every count given in cycles are release 1.1's, so
the register port acknowledges in the same number of ``core_clk`` cycles,
each 6.25 ns long, and a sample arrives every eight cycles instead of seven.
Release 1.3 adds the global register ``REVISION``, and release 1.4 the flag
``STATUS.PULSE`` of each stream.


Ports of ``pbl_top``
====================

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``lane<k>_clk``
     - in
     - 1
     - west
     - lane clock from the AFE, 80 MHz, k = 0 to 3
   * - ``lane<k>_frame``
     - in
     - 1
     - west
     - word mark, DDR
   * - ``lane<k>_data``
     - in
     - 3
     - west
     - sample bits, DDR
   * - ``s_axis_tdata``
     - in
     - 64
     - east
     - control beat
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - in, out, in
     - 1
     - east
     - handshake and packet end
   * - ``s_axis_tdest``
     - in
     - 2
     - east
     - stream (partition) number
   * - ``s_axis_tuser``
     - in
     - 2
     - east
     - control beat type
   * - ``m_axis_spec_tdata``
     - out
     - 64
     - east
     - cleaned spectrum beat
   * - ``m_axis_spec_tvalid``, ``m_axis_spec_tready``, ``m_axis_spec_tlast``
     - out, in, out
     - 1
     - east
     - handshake and packet end
   * - ``m_axis_spec_tid``
     - out
     - 2
     - east
     - stream number
   * - ``m_axis_blank_tdata``
     - out
     - 32
     - east
     - blanked-sample beat
   * - ``m_axis_blank_tvalid``, ``m_axis_blank_tready``, ``m_axis_blank_tlast``
     - out, in, out
     - 1
     - east
     - handshake and packet end
   * - ``m_axis_blank_tid``
     - out
     - 2
     - east
     - stream number
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - north
     - request and direction, no clock
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - north
     - word address and write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data
   * - ``core_clk``
     - in
     - 1
     - north
     - 140 MHz from the chip divider, 160 MHz in the 160 MHz grade
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, asynchronous assert
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 1
     - north
     - test clock and controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22
     - north
     - scan chains

The stream ports are timed against ``core_clk``. The lane pins of lanes 0 and 1
are placed at the north end of the west edge and those of lanes 2 and 3 further
south, each lane beside its receiver.


Ports of ``pbl_stream``
=======================

Every partition pin is on the north edge. Every input goes into a register at
the pin and every output comes from one.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Bits
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock (``scan_clk`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - reset, already synchronized to ``core_clk``
   * - ``smp_tdata``
     - in
     - 24
     - sample ``{Q[11:0], I[11:0]}``
   * - ``smp_tvalid``, ``smp_tready``
     - in, out
     - 1
     - handshake
   * - ``smp_tuser``
     - in
     - 2
     - ``[0]`` window start on the first sample, ``[1]`` window-end marker
   * - ``ctl_tdata``
     - in
     - 64
     - control beat
   * - ``ctl_tvalid``, ``ctl_tready``, ``ctl_tlast``
     - in, out, in
     - 1
     - handshake and packet end
   * - ``ctl_tuser``
     - in
     - 2
     - control beat type
   * - ``spc_tdata``
     - out
     - 64
     - spectrum beat
   * - ``spc_tvalid``, ``spc_tready``, ``spc_tlast``
     - out, in, out
     - 1
     - handshake and packet end
   * - ``blk_tdata``
     - out
     - 32
     - blanked-sample beat
   * - ``blk_tvalid``, ``blk_tready``, ``blk_tlast``
     - out, in, out
     - 1
     - handshake and packet end
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - register request pulse and direction
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 6, 32
     - register address and write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge pulse
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains (``scan_out`` tied to 0 before stitching)

That makes 284 pins. ``smp_tready`` and ``ctl_tready`` are 1 whenever the
partition is out of reset. A window-end marker is a beat with ``smp_tuser[1]``
set that carries no sample, and its ``smp_tdata`` is ignored. A four-entry input
buffer absorbs the jitter of the lane FIFO, and samples arrive at one per seven
cycles on average.


Lanes
=====

Each lane carries one sample word of 24 bits, ``{Q[11:0], I[11:0]}`` in two's
complement, in four lane cycles (eight beats, one on each edge, center-aligned
with the data valid 1.6 ns either side of the edge). Beat ``j`` carries word
bits ``[23-3j : 21-3j]`` with ``data[2]`` the highest of the three.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 20 20 18

   * - Beat
     - Lane cycle
     - Edge
     - ``data[2:0]``
     - Sample bits
     - ``frame``
   * - 0
     - 0
     - rising
     - ``[23:21]``
     - ``Q[11:9]``
     - 1
   * - 1
     - 0
     - falling
     - ``[20:18]``
     - ``Q[8:6]``
     - 0
   * - 2
     - 1
     - rising
     - ``[17:15]``
     - ``Q[5:3]``
     - 0
   * - 3
     - 1
     - falling
     - ``[14:12]``
     - ``Q[2:0]``
     - 0
   * - 4
     - 2
     - rising
     - ``[11:9]``
     - ``I[11:9]``
     - 0
   * - 5
     - 2
     - falling
     - ``[8:6]``
     - ``I[8:6]``
     - 0
   * - 6
     - 3
     - rising
     - ``[5:3]``
     - ``I[5:3]``
     - 0
   * - 7
     - 3
     - falling
     - ``[2:0]``
     - ``I[2:0]``
     - 0

The receiver opens the receive window at the first frame mark and sends the
window start with the first complete word. When more than 8 lane cycles pass
without a frame mark (a mark 8 lane cycles after the last one keeps it open),
it closes the window and sends the window-end marker after the last word.

A frame mark that arrives while a word is only partly assembled starts a new
word. The partial word is discarded and counted in ``LANE_ALIGN_ERR[k]``.

The lane FIFO holds 8 words, each with its window start and end marks. The
lanes cannot be stopped, so a word that finds the FIFO full is discarded and
counted in ``LANE_OVERFLOW[k]``. Because the partition takes a sample every
cycle, this cannot happen in operation and the counter serves as a check.


Control stream
==============

``s_axis_tdest`` selects the partition and ``s_axis_tuser`` the beat type. The
top splits the stream by TDEST in two register levels and keeps the order of
each partition's beats. Every partition takes each control beat at once, so
one partition never holds up another's beats, and ``s_axis_tready`` is 1 out of
reset.

.. list-table::
   :header-rows: 1
   :widths: 8 20 56 16

   * - Type
     - Beat
     - ``tdata``
     - TLAST
   * - 0
     - window position
     - ``[15:0]`` ``p``, the sample number of the first useful sample,
       ``[23:16]`` tag, ``[31:24]`` the channel set the window needs,
       ``[63:32]`` 0
     - 1
   * - 1
     - channel set header
     - ``[7:0]`` set number, ``[63:8]`` 0
     - 0
   * - 2
     - channel word
     - ``[15:0]`` ``H.re``, ``[31:16]`` ``H.im``, ``[47:32]`` ``G.re``,
       ``[63:48]`` ``G.im``, signed, value = raw / 4096
     - 1 on the 64th
   * - 3
     - reserved
     - ignored
     - any

A channel set is a header followed by 64 channel words for bins 0 to 63 in
order. ``G`` is the modem's inverse of ``H``, including any scale that puts the
constellation on the slicer's grid.

Window positions
----------------

The partition queues up to 8 window positions. Each position is bound to the
receive window that is open when it is accepted, or to the next one if none is
open. Its window starts as described in *Palawan-PBL specification*, Schedule
and latency, and it needs the loaded set whose number equals its set field.

A window that cannot be served is dropped. It sends a one-beat drop packet in
its place in the output order and counts in ``WIN_DROPPED``. A window is
dropped in these cases:

* It is stale, when 100 samples have been written from sample ``p`` on while
  the window has not started. In its own receive window the count is
  ``n_written - p``, taken modulo 2^16 and read as signed, so a position more
  than 32,767 samples ahead reads as stale. Once its receive window has ended,
  the count goes on across the later receive windows, so that a position
  waiting at the head is dropped at the write of sample ``p+99`` (1.5).
* It is incomplete, when its receive window ended before sample ``p+63``
  arrived.

A position whose set never arrives does not drop by itself, but it becomes
stale. A ninth outstanding position is lost without a packet and counts in
``CTL_ERRORS``.

Channel sets
------------

A set is written to the channel memory only while no window is in flight. A
window is in flight from its start until its final spectrum has been written,
and a window that starts in the same cycle as a header counts as in flight.
While a set is being written ``LOADED_SET.valid`` is 0 and no window starts.
After the 64th word ``LOADED_SET`` holds the new number with valid set.

A header that arrives while a window is in flight discards the whole set. Its
64 words are taken and dropped, ``SET_DROPPED`` counts one, and the loaded set
and its valid bit are kept.


Spectrum stream
===============

A served window sends a packet of 64 beats, bins 0 to 63 in natural order, with
TLAST on bin 63. A dropped window sends one beat with its tag, ``drop`` set,
every other field 0 and TLAST set. Packets leave in the order of the positions
in the queue.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[15:0]``
     - ``Z.re``, 12 bits sign-extended
   * - ``[31:16]``
     - ``Z.im``, 12 bits sign-extended
   * - ``[34:32]``
     - ``idx_re``, slicer index of the real axis
   * - ``[37:35]``
     - ``idx_im``, slicer index of the imaginary axis (0 for BPSK)
   * - ``[39:38]``
     - 0
   * - ``[47:40]``
     - ``rel``, reliability, 0 on every bin of a window whose 64 weights are
       all 0 (1.1)
   * - ``[53:48]``
     - bin ``k``
   * - ``[61:54]``
     - window tag
   * - ``[62]``
     - ``drop``
   * - ``[63]``
     - ``overrun``

``overrun`` is set on every beat of a window whose first sample was overwritten
in the sample memory (256 samples written from sample ``p`` on, across receive
windows) before its last refill read, so its values cannot be trusted. It does
not occur when the modem follows the rules below and the output is never held
back. Any hold of the spectrum output can cause it, since samples keep
arriving while the windows wait.


Blanked-sample stream
=====================

Each receive window sends one packet, one beat per sample, with TLAST on the
last sample. A window with no samples sends nothing.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - ``[11:0]``
     - ``b_I``, blanked I
   * - ``[23:12]``
     - ``b_Q``, blanked Q
   * - ``[27:24]``
     - weight ``w``
   * - ``[28]``
     - erasure ``e``
   * - ``[29]``
     - ``filler``
   * - ``[31:30]``
     - 0

The partition buffers 8 beats. A sample that finds the buffer full is not
queued. It counts in ``BLANK_DROPPED`` and is later replaced, in its place, by a
filler beat (``0x3000_0000``: filler and erasure set, weight and data 0) that
carries the dropped sample's TLAST. While fillers are owed, new samples are
also replaced by fillers so that the order is kept. Up to 255 fillers can be
owed, and each keeps the TLAST of the sample it replaces (1.5). Samples beyond
that are lost without a placeholder, count in ``BLANK_DROPPED`` and set
``STATUS.LOST``. When a receive window's last sample is lost, its TLAST goes on
the last beat that the window sends, which is its newest owed filler, so that
its packet still ends before the next window's first beat (1.5). A window
whose samples are all lost sends nothing.
Back-pressure on this stream never affects the detector, the sample memory or
the spectrum.


Output merge
============

Each output port is merged from the four partitions beat by beat, round-robin
in two levels (streams 0 and 1, streams 2 and 3, then the two pairs). TID
carries the stream number on every beat and TLAST ends each stream's own
packet, so packets of different streams interleave. Beats of one stream keep
their order. Which stream goes first when several are ready is left to the
arbiter, and the modem must sort by TID. No path runs from
``m_axis_*_tready`` to a partition's ready without a register.


Register port
=============

The register port has no clock and uses a four-phase handshake:

#. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises
   ``reg_req``. It keeps them stable while ``reg_req`` is high.
#. The block synchronizes ``reg_req`` into ``core_clk``, performs the access
   once, drives ``reg_rdata`` from a register and raises ``reg_ack`` one cycle
   later.
#. The host takes the read data and drops ``reg_req``.
#. The block drops ``reg_ack`` once it sees ``reg_req`` low. The host may then
   start the next access.

``reg_rdata`` is valid while ``reg_ack`` is high after a read. Addresses
``0x80 + 0x20*k + a`` (``a`` = 0 to 0x1F) reach the register bus of
``u_stream<k>`` as ``cfg_addr = a``.

On that bus, ``cfg_req`` is a one-cycle pulse with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata``. The partition answers with a one-cycle ``cfg_ack`` two
cycles later (request in cycle ``c``, ack in ``c+2``), with ``cfg_rdata`` valid
in the ack cycle and 0 for writes and unmapped addresses. A new request follows
only after the ack.


Registers
=========

Every register is 32 bits and unlisted bits read 0. A write to a read-only
field has no effect, and an unmapped address reads 0 and ignores writes.
Every counter is 16 bits, saturates at 0xFFFF, and is cleared by any write to
its address.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5042_4C31
     - block identifier
   * - 0x01
     - ``LANE_RESET``
     - write 1 to set
     - 0
     - ``[3:0]`` write 1 to start lane ``k``'s soft reset, reads 1 while in
       progress
   * - 0x02
     - ``LANE_STATUS``
     - RO
     - 0
     - ``[3:0]`` receive window open, ``[7:4]`` soft reset in progress
   * - 0x03
     - ``REVISION``
     - RO
     - 0x0000_0103 (1.3), 0x0000_0104 (1.4)
     - release 1.3 and later: ``[15:8]`` major and ``[7:0]`` minor release
       number, 0x0103 in release 1.3 and 0x0104 in release 1.4. Each bit is
       set by metal alone (see *Palawan-PBL specification*, *Release 1.3*)
   * - 0x04 + k
     - ``LANE_OVERFLOW[k]``
     - RO, write clears
     - 0
     - ``[15:0]`` words lost to a full lane FIFO
   * - 0x08 + k
     - ``LANE_ALIGN_ERR[k]``
     - RO, write clears
     - 0
     - ``[15:0]`` partial words discarded at a frame mark

Addresses 0x0C to 0x7F read 0, and so does 0x03 in releases 1.0 to 1.2.

Stream registers
----------------

Offsets from ``0x80 + 0x20*k``. Offsets 0x0A to 0x1F read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 14 38

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x3
     - ``[1:0]`` modulation (0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM), ``[2]``
       ``bypass``, weight 15 on every sample
   * - 0x01
     - ``DETECT``
     - RW
     - 0x0000_1830
     - ``[7:0]`` ``thr_on`` (reset 3.0), ``[15:8]`` ``thr_off`` (reset 1.5), both
       in units of 1/16, ``[23:16]`` ``hang`` in samples, reset 0, in 1.1
       only (1.0 reads 0 and ignores writes), ``[31:24]`` read 0
   * - 0x02
     - ``STATUS``
     - RO, bits 8 and 9 write 1 to clear
     - 0
     - ``[0]`` receive window open, ``[3:1]`` windows in flight, ``[4]`` set
       being written, ``[8]`` ``LOST``, sticky, ``[9]`` ``PULSE``, sticky, in
       1.4 (1.0 to 1.3 read 0)
   * - 0x03
     - ``LOADED_SET``
     - RO
     - 0
     - ``[7:0]`` set number, ``[8]`` valid
   * - 0x04
     - ``WIN_DROPPED``
     - RO, write clears
     - 0
     - ``[15:0]`` drop packets sent
   * - 0x05
     - ``SET_DROPPED``
     - RO, write clears
     - 0
     - ``[15:0]`` channel sets discarded
   * - 0x06
     - ``BLANK_DROPPED``
     - RO, write clears
     - 0
     - ``[15:0]`` blanked samples replaced by fillers or lost
   * - 0x07
     - ``PULSE_COUNT``
     - RO, write clears
     - 0
     - ``[15:0]`` rising edges of the pulse state
   * - 0x08
     - ``SYMBOLS_DONE``
     - RO, write clears
     - 0
     - ``[15:0]`` spectrum packets completed, drop packets excluded
   * - 0x09
     - ``CTL_ERRORS``
     - RO, write clears
     - 0
     - ``[15:0]`` reserved beats, malformed sets, positions lost to a full
       queue

``CTRL.modulation`` is taken by each window when it starts. ``CTRL.bypass`` and
``DETECT`` apply to the samples processed after the write, so they should be
changed while ``STATUS[0]`` is 0 to keep one setting across a receive window.

``DETECT.hang`` is the number of samples for which the pulse state stays set
after the last sample that passed its threshold test, as specified in
*Palawan-PBL specification*, Detector. Both releases read the same ``ID``, so
software tells them apart by writing a nonzero ``hang`` and reading it back,
which gives 0 in 1.0.

``STATUS.PULSE`` (1.4) is set by every pulse event, the one-cycle event that
``PULSE_COUNT`` counts, also while the counter stands at 0xFFFF. A write to
``PULSE_COUNT`` leaves the flag alone. Writing 1 to ``STATUS[9]`` clears it,
and a write with bit 8 alone set clears ``LOST`` and leaves ``PULSE``, as one
with bit 9 alone leaves ``LOST``. The flag is 0 after ``rst_n`` and, like
every register, keeps its value through a lane's soft reset. With it,
software tells with one read whether a pulse has come since it last cleared
the flag, without clearing the counter.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Ports
     - ``rst_n`` low
     - Soft reset of lane ``k``
   * - ``lane<k>_*``
     - ignored
     - lane ``k`` ignored, words lost without count
   * - ``s_axis_*``
     - ``s_axis_tready`` 0
     - no effect
   * - ``m_axis_spec_*``
     - ``m_axis_spec_tvalid`` 0
     - stream ``k`` sends drop packets for positions whose samples never
       arrived. Positions for a window that has not opened wait for it.
   * - ``m_axis_blank_*``
     - ``m_axis_blank_tvalid`` 0
     - stream ``k``'s open packet ends with TLAST on its last sample
   * - ``reg_*``
     - ``reg_ack`` 0
     - no effect, ``LANE_RESET[k]`` and ``LANE_STATUS[4+k]`` read 1
   * - partition ports
     - every ready and valid 0, ``cfg_ack`` 0
     - ``u_stream<k>`` sees a window-end marker

``rst_n`` clears every register to its reset value. A soft reset clears no
register. After a soft reset the receiver opens a new receive window at the
next frame mark, and the partition numbers its samples from 0 again.

A transfer offered during reset waits and is taken once the port's logic is
out of reset. A register request raised while ``rst_n`` is low is performed
once after reset ends. Beats of a lane word that began during reset are
dropped, since a word starts only at a frame mark.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - channel set header while a window is in flight, or in the cycle a window
       starts
     - The set is discarded and counted in ``SET_DROPPED``. The loaded set stays
       valid.
   * - window whose set is not loaded
     - It waits at the head of the queue and is dropped once stale.
   * - set being written while a window is ready
     - The window waits until the 64th word is written.
   * - set whose TLAST is not on its 64th word, a header inside a set, or
       channel words without a header
     - ``LOADED_SET.valid`` stays 0 until a complete set arrives, and
       ``CTL_ERRORS`` counts at least one error, also while a window is in
       flight (1.5). A header inside a set starts a
       new set. Channel words without a header are dropped and leave the loaded
       set valid. A set discarded while a window is in flight leaves the loaded
       set valid.
   * - reserved control beat (type 3)
     - Ignored and counted in ``CTL_ERRORS``. It does not count as a channel
       word.
   * - stale position
     - Dropped with a drop packet, counted in ``WIN_DROPPED``.
   * - incomplete position (window ended early, or a lane soft reset)
     - Dropped with a drop packet, counted in ``WIN_DROPPED``.
   * - ninth outstanding position
     - Lost without a packet, counted in ``CTL_ERRORS``.
   * - positions out of order
     - Served in queue order without reordering. A position behind a later one
       is dropped if it is stale by the time it reaches the head.
   * - register write to a counter in the cycle it increments
     - The write clears the counter and the increment is kept, so it reads 1.
   * - register read of a counter in the cycle it increments
     - Either the old or the new value is read. The increment is not lost.
   * - write 1 to ``STATUS.LOST`` in the cycle of a new loss
     - ``LOST`` stays set.
   * - write 1 to ``STATUS.PULSE`` in the cycle of a pulse event (1.4)
     - ``PULSE`` stays set, as ``LOST`` does.
   * - ``CTRL.modulation`` written in the cycle a window starts
     - The order is free. The window takes the old or the new value.
   * - ``DETECT.hang`` written during a hang (1.1)
     - The new value acts on the next sample. A value at or below the samples
       counted since the last passing sample ends the hang there, and a larger
       one lengthens it.
   * - write 1 to ``LANE_RESET[k]`` while that soft reset is in progress
     - No further effect.
   * - blanked-sample buffer full
     - Fillers as described under Blanked-sample stream.
   * - spectrum output held back
     - Finished windows wait in their slots. With no slot free no window starts,
       and waiting windows are dropped once stale. No finished window is lost.
   * - lane FIFO full
     - The new word is discarded and counted in ``LANE_OVERFLOW[k]``.
   * - frame mark in a partly assembled word
     - The partial word is discarded and counted in ``LANE_ALIGN_ERR[k]``.
   * - lane soft reset in mid-window
     - The partition gets a window-end marker, closes the window, sends TLAST on
       the blanked stream and drops the positions whose samples never arrived.
   * - several streams ready at a merge
     - The order across streams is free, and each stream keeps its own order.


Rules for the modem
===================

* Send window positions of one stream in increasing order of ``p``.
* Keep the positions of one stream at least 76 samples apart, counted across
  receive windows.
* Keep at most 8 positions of one stream outstanding, counting a position from
  when it is sent until the first beat of its spectrum or drop packet arrives.
* Send a channel set only after the spectrum packets of every older window of
  that stream have left the block.
* Send each channel set as one packet of a header and 64 words, with no other
  beat of that stream inside it.
* Keep the blanked-sample output moving, so that it is never held for a whole
  receive window.
* Sort both output streams by TID.
