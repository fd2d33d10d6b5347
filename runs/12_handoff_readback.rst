Hand-off read-back
==================

``make handoff`` was run on the signed-off layouts of both levels (commit
90d3c26, whose layouts the current commit keeps), with no stage rerun. It
wrote every hand-off view of both levels in 82 s on one job. ``make
handoff-readback`` then timed the top in OpenSTA from the hand-off netlist,
SPEF, SDC and partition models alone, with the kit's cell Liberty, and set
the worst slack beside the figures of the top's sign-off run of 90d3c26
(*Both levels from one commit*). A second read-back took the flow platform's
cell Liberty, which sign-off times with (``READBACK_CELL_LIBS``).

Results
-------

Slack in ns, and the read-back minus sign-off in ps, with the kit's cell
Liberty and with sign-off's.

=====  ======  =====  ========  =========  ==========  ==============  ==========
Mode   Corner  Check  Sign-off  Kit cells  Difference  Sign-off cells  Difference
=====  ======  =====  ========  =========  ==========  ==============  ==========
func   slow    setup  +0.2836   +0.1909    -92.7       +0.2832         -0.4
func   slow    hold   +0.4281   +0.4117    -16.5       +0.4281         0.0
func   fast    setup  +1.1751   +1.1701    -5.0        +1.1751         0.0
func   fast    hold   +0.1488   +0.1370    -11.8       +0.1488         0.0
shift  slow    setup  +0.8622   +0.8244    -37.8       +0.8622         0.0
shift  slow    hold   +0.4282   +0.4117    -16.5       +0.4282         0.0
shift  fast    setup  +3.1964   +3.1938    -2.6        +3.1964         0.0
shift  fast    hold   +0.1488   +0.1370    -11.8       +0.1488         0.0
=====  ======  =====  ========  =========  ==========  ==============  ==========

With the same cell Liberty as sign-off every figure agrees within 0.4 ps.
Every hand-off SDC read back with no warning, and so did the read-back
sessions.

What differed
-------------

Extraction. The first read-back took the router's own extraction of the top,
which the top's flow writes. It put the worst func setup slack at the slow
corner 32 ps below sign-off's and the shift one 63 ps above, with the
sign-off cell Liberty. Both extractions use the same rules and via resistance,
and differ in how they cut the nets:

=====================  ==========  =========  ===========  ==========
SPEF of pbl_top, typ.  Nets        pF         MOhm         Resistors
=====================  ==========  =========  ===========  ==========
router                 22,955      574.630    5.286        158,626
OpenROAD, hand-off     22,955      575.126    5.303        147,043
sign-off               22,955      575.126    5.303        147,043
=====================  ==========  =========  ===========  ==========

The hand-off SPEF of both levels is now extracted by OpenROAD from the final
DEF, with the technology LEF's via resistance and the top flow's 12% spread,
as sign-off does. The partition's SPEF then matches sign-off's too (36,316
nets, 231.763 pF, 6.291 MOhm). The partition's flow extraction, which its
views are timed on, keeps a tenth of the via resistance (1.272 MOhm) and
240.47 pF.

Read-back minus sign-off in ps, with sign-off's cell Liberty:

=====  ======  =====  ===========  =============
Mode   Corner  Check  Router SPEF  Hand-off SPEF
=====  ======  =====  ===========  =============
func   slow    setup  -32.0        -0.4
func   slow    hold   +1.8         0.0
func   fast    setup  +0.5         0.0
func   fast    hold   +1.6         0.0
shift  slow    setup  +62.6        0.0
shift  slow    hold   +1.8         0.0
shift  fast    setup  +2.6         0.0
shift  fast    hold   +1.6         0.0
=====  ======  =====  ===========  =============

Cell Liberty. The kit's cell Liberty is revision 0.1.4, the flow platform's
0.1.3. The layout flow and the partition models use the kit's, sign-off and
the project's own checks the platform's. With the kit's the worst func setup
path at the slow corner moves to another port register
(``u_spec_merge/u_final_stage/gen_port_slice.u_slice/out_data[11]``, +0.191 ns
against +0.283 ns at ``u_ctl_split/u_port_slice/out_data[67]``), and hold
loses 12 to 17 ps. This is the reader's choice of library and cannot be
removed in the views. The block keeps positive slack with either.

Reference register. The hand-off SDC is the same, line for line, as the
constraints that sign-off wrote back from its own sessions, but for the
reference register of the stream port budgets at the slow corner
(``u_lane2_rx/smp_data[5]`` against ``smp_data[3]``). The router and the
sign-off timer each pick the register nearest the mean clock arrival. The
worst func setup path at the slow corner starts at ``s_axis_tdest[0]``, so it
moves by the gap between the two, 0.4 ps.

Partition model. Sign-off times the top's shift mode on the partition's func
model. The read-back takes the shift model, and on the func model it gives the
same figures to 0.1 ps, because every worst path lies in the top. The
partition's func models in the hand-off are the flow's views that the top was
built on, byte for byte apart from the library name.

Netlist. The hand-off netlist is the top's final netlist from the flow, and
sign-off exports its own from the DEF. No figure moved with it.

Not checked
-----------

- The typical corner and the partition level were not read back. The
  partition's SDC reads back with no warning, but its slack was not set
  against its sign-off run.
- The partition's timing models are timed on its flow extraction, at the same
  capacitance at every corner. Writing them on the hand-off SPEF would change
  the views that the top's synthesis and clock tree stages sum, and rerun the
  top, so they were left as signed off.
- The top's own Liberty models and LEF were not used in a timing run at the
  chip level.
- The GDS and LEF were not checked again. Both GDS files were written again
  from the same DEF for this run, and differ from the signed-off ones only in
  their time stamps.
