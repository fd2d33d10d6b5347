=================
Integration notes
=================

Palawan-PBL is delivered as one hard block, ``pbl_top``, with the four
``pbl_stream`` partitions already placed inside it. Its ports and registers are
specified in *Palawan-PBL interfaces*, and its clocking and floorplan in
*Palawan-PBL specification*.


Hand-off views
==============

The Makefile builds these views from a clean checkout (the README lists the
targets):

* GDS of the merged block (``make top-gds``)
* LEF abstracts of ``pbl_top`` (``make top-views``) and ``pbl_stream``
  (``make handoff``)
* Liberty timing models of ``pbl_top`` at the slow (1.08 V, 125 °C) and fast
  (1.32 V, -40 °C) corners in the functional mode, and of ``pbl_stream`` at
  the slow, typical and fast corners, each written in a session with its own
  corner alone and from the layout flow's extraction
* the gate-level netlist and SPEF of both levels
* SDC for the ``func`` and ``shift`` modes
* the lane capture report at both corners

Figures that rest on an abstract or a typical-only SRAM model are marked as
estimates in the run records.


Clocks and reset to provide
===========================

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Input
     - Frequency
     - Notes
   * - ``core_clk``
     - 140 MHz
     - from the chip divider on the north edge. The block's insertion is at
       most 5.1 ns, matched to the modem's clock.
   * - ``lane<k>_clk``
     - 80 MHz
     - forwarded by the AFE with its lane on the west edge, free-running,
       asynchronous to everything else
   * - ``scan_clk``
     - 25 MHz
     - shift mode only, with ``scan_mode`` and ``scan_en`` at 1

``rst_n`` must be held low for at least 64 ns with every clock running.


Port budgets
============

* Stream ports (``s_axis_*``, ``m_axis_*``) allow 3.2 ns of input delay and
  3.6 ns of output delay against the mean ``core_clk`` arrival inside the
  block. The modem's registers must meet the rest of the period.
* Lane data and frame must be valid from 1.6 ns before to 1.6 ns after each
  lane clock edge at the block's pins, on both edges.
* The register port has no clock. The host keeps address, data and direction
  stable while ``reg_req`` is high.
* Every port is characterized for a ``sg13g2_buf_4`` driver and a 20 fF load.


Power
=====

The chip power on TopMetal2 joins the block's grid. On TopMetal2, lines of which
one is wider than 5 um and which run side by side for more than 50 um must be at
least 5 um apart, including the chip's straps and rings next to the block. The
block takes 3% of static IR drop per rail (2% in a partition, 1% at the top),
measured from its own supply pins.


Reading the lane capture report
===============================

The report has one table per lane and corner. For each of the lane's eight
capture flops (four pins, rising and falling edge) it gives the clock arrival,
the data arrival, their difference, and the setup and hold slack against the
1.6 ns window. It closes with the spread of clock minus data over the eight
flops. A lane is met when every slack is positive at both corners and the
spread is at most 0.3 ns.
