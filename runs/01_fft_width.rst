Transform width at the first synthesis
======================================

The first full synthesis of ``pbl_stream`` was run at each accepted transform
width, with the partition's own constraints, the slow library and the
technology LEF, to set ``FFT_WIDTH`` nearest the planned 17,000 cells per
partition. Only the parameter changed between the three runs.

============  ======  =========  =================================
FFT_WIDTH     cells   registers  layout estimate of slack (ns)
============  ======  =========  =================================
12            30,244  6,039      +0.20
14            32,372  6,387      +0.12
16            34,704  6,735      +0.15
============  ======  =========  =================================

All three are well over the plan. Of the 32,372 cells at width 14 the
engine takes about 11,300, the reconstruction 9,800, the detector with its
input buffer 4,500, the control unit 2,800 and the blanker with its output
buffer 2,300. The four 14 x 16 bit products of the equalizer alone take
about 6,300 cells.

We set ``FFT_WIDTH`` to 12, the nearest to the plan. The partition stays
under the specification's cap of 34,000 cells, and its core grows from the
planned 995 x 1,194 um to about 1,194 x 1,433 um at the same 52% starting
utilization.

Unchecked: the cell counts move by about 3% between runs after small RTL
edits, so the table is a snapshot of the RTL of this run.
