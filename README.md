# Palawan-PBL

Palawan-PBL is a four-stream pulse blanker with iterative ICI reconstruction
for the uplink of a 5 GHz TDD backhaul hub. Each of four 20 MHz OFDM carriers
arrives on its own DDR lane, is searched for radar and impulsive pulses,
soft-blanked, and rebuilt by three rounds of ICI reconstruction through a
64-point FFT/IFFT engine. The block returns the cleaned spectrum with a
decision and a reliability for every subcarrier, and the blanked samples.

It is built in IHP SG13G2 at 140 MHz as four hardened `pbl_stream`
partitions, each with three SRAM macros, under the top level `pbl_top`, and
in a second speed grade at 160 MHz (release 1.2), laid out anew for
metal-only changes in release 1.3 and changed on metal alone in release 1.4.
Release 1.5 mends three faults in both grades, each laid out anew.

![Routed pbl_stream partition](doc/images/pbl_stream_route_small.png)

## Status

Release 1.0 is signed off at commit 77081c4. `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of that commit built both levels
to GDS, the sign-off command gave SIGNOFF PASS at both with its release bars,
every one of the project's own checks passed, and `make handoff` then built
every hand-off view (run record `runs/13_release_1_0.rst`).

Release 1.1 adds a programmable hang time to the pulse detector and gives a
fully erased window a reliability of 0. It is made as an ECO on release 1.0's
routed partition, and the top keeps 1.0's routed database. Release 1.1 is signed off at commit 88a0ce9. In clean clones
every configuration gave SIGNOFF PASS with the release bars: `pbl_stream`,
`pbl_top` and `pbl_stream_hang` in `make signoff SIGNOFF_FLAGS=--release` of
dffd799, which differs from 88a0ce9 only in one row of the record, and
`pbl_top_hang` in a release run of its own at 88a0ce9, after that row was
corrected. The clean record run of 8cc74ce, the same design, gave SIGNOFF
PASS at all four configurations with every own check of both releases
passing. `signoff/pending` is empty (run record `runs/15_release_1_1.rst`).

Release 1.2 adds a 160 MHz speed grade of release 1.1, laid out anew at
6.25 ns with the same flow, floorplan and RTL, as `pbl_stream_160` and
`pbl_top_160`. It is signed off at commit 78437db: in a clean clone,
`make signoff SIGNOFF_RELEASES=1.2 SIGNOFF_FLAGS=--release` gave SIGNOFF PASS
at both configurations with every own check of the grade passing, and
`make handoff-1.2` built its views. Releases 1.0 and 1.1 still rebuild byte
for byte from the same flow, and `make signoff SIGNOFF_RELEASES="1.0 1.1"
SIGNOFF_FLAGS=--release` of eceb867, which differs from 78437db in documents
and record rows only, gave SIGNOFF PASS at all four of their configurations
with every own check passing (run record `runs/19_release_1_2.rst`).
`signoff/pending` is empty.

Release 1.3 is the 160 MHz grade laid out anew with the reorder read,
`REVISION`, spare cells, transition limits and the clock trunks, as
`pbl_stream_13` and `pbl_top_13`. It is signed off at commit fae3ae7: in a
clean clone, `make signoff SIGNOFF_RELEASES=1.3 SIGNOFF_FLAGS=--release`
built both levels, gave SIGNOFF PASS at both configurations with the release
bars, and every own check of 1.3 passed; `make handoff-1.3` built its views,
which read back within 0.1 ps of the top's run. A clean record run of the
same commit gave SIGNOFF PASS at both levels and left `runs/signoff.csv`
unchanged. Releases 1.0 to 1.2 still rebuild byte for byte, with the same
constraints, on the final flow: `make signoff SIGNOFF_RELEASES="1.0 1.1 1.2"
SIGNOFF_FLAGS=--release` in a clean clone of 1751a09 gave SIGNOFF PASS at all
six of their configurations with every own check passing (run record
`runs/24_release_1_3.rst`). `signoff/pending` is empty.

Release 1.4 is the first change on metal alone: `STATUS.PULSE` in every
partition and `REVISION` 0x0104 at the top, made on 1.3's routed databases
as `pbl_stream_14` and `pbl_top_14` with no cell added, removed, resized or
moved. It is signed off at commit 8dd03f6: in a clean clone, `make signoff
SIGNOFF_RELEASES=1.4 SIGNOFF_FLAGS=--release` built 1.3's layouts, which
matched their sums, and 1.4's, gave SIGNOFF PASS at both levels (30 and 31
checks) with the release bars and the frozen goals met, and every own check
of 1.4 passed; `make handoff-1.4` then built its 34 files, which read back
within 0.1 ps of the top's run with sign-off's cell Liberty. Releases 1.0 to
1.3 rebuilt byte for byte, with the same constraints, in a clean clone of
fc61218 (run record `runs/25_release_1_4.rst`).

Release 1.5 mends three faults of every earlier release in both grades:
a second owed TLAST on the blanked stream, a position whose window has ended
and whose set never arrives, and `CTL_ERRORS` for a malformed set in flight.
The 140 MHz grade (1.1's function) and the 160 MHz grade (1.4's) are laid out
anew as `pbl_stream_15_140`, `pbl_top_15_140`, `pbl_stream_15_160` and
`pbl_top_15_160`, and `make signoff` now builds and signs off these four.
In record runs of the working copy at 893e350, on the layouts of d3eacbe,
`pbl_stream_15_140` and `pbl_top_15_140` gave SIGNOFF PASS (29 and 30
checks) and every own check of the 140 MHz grade passed. On the same
layouts, with the GDS streamed with zero time stamps and the bench's case E
holding every stream at 255 owed fillers, `pbl_stream_15_160` gave SIGNOFF
PASS (29 checks) at 8758356 and `pbl_top_15_160` gave SIGNOFF PASS (30
checks) at cb423e6, and every own check of the 160 MHz grade passed on
these runs' netlists and parasitics: both grades are signed off. Case E
catches the top's mutant 95; the 140 MHz grade's bench and mutants passed
with it at 8758356, and its full sign-off stands from 893e350. The hand-off
views of both grades read back within 0.3 ps of their tops' record runs
with sign-off's cell Liberty. The release runs with the release bars in a
clean clone have not been made (run record `runs/26_release_1_5.rst`). The
ECO stages of 1.1 and 1.4 have left the build and run at their release
commits (see *Building*).

![Routed top level](doc/images/pbl_top_route_small.png)

The RTL in `rtl/` is locked at release 1.0, and with it both outlines, which
the locked limits hold as die area goals. Release 1.1's RTL, model and
testbench changes are patches in `eco/`, which make applies to copies under
`build/hang_src/`. The derivation of the outlines is in the specification
(Floorplan, Frozen outlines).

| Outline | Size | Derivation |
|---|---|---|
| Partition core | 1,177.44 x 1,413.72 um | 622,323 um² of cells (flops at their scan twins' area) and 243,022 um² of macros at 52%, 1.2:1 |
| Partition | 1,197.60 x 1,436.40 um (goal 1,720,300 um², measured 1,720,233 um²) | core with margins of 21 sites and 3 rows |
| Die | 2,605.44 x 3,908.52 um, 1.5:1 (goal 10,184,000 um², measured 10,183,414 um²) | two partitions, a 29.76 um channel, 60 um and 80 um strips and 20.16 um margins wide; 1.5 times that tall; 26.46 um between the rows |

## Release 1.0

Release 1.0 is the design at commit 77081c4. It contains:

- the RTL of `pbl_top` and `pbl_stream`, the testbench, the constraints of
  both modes, and the flow that builds both levels to GDS
- the sign-off configurations with the locked limits, and an empty
  `signoff/pending`
- the hand-off views, built by `make handoff` into `build/handoff/` (GDS of
  both levels, LEF abstracts, final netlists, SPEF at three corners, Liberty
  in func and shift, and SDC per mode and corner written by the timer), with
  the per-lane capture report at both corners; *Integration notes* lists
  them and says what each is for
- the generated per-lane capture document `doc/lane_capture.rst`

To build it: clone the release commit, make `build/` (or a link in its
place) empty, then run `make signoff SIGNOFF_FLAGS=--release` followed by
`make handoff`. The two took 49 minutes and one minute on 15 cores in the release run.
From a later checkout, `make signoff` builds and signs off release 1.0 beside
1.1, and `make handoff HANDOFF_RELEASE=1.0` builds 1.0's views.

Closed at the release: every check of the sign-off command at both levels
with its release bars, flat timing in both modes, core_clk insertion and
skew, the lane window and spread, latency and throughput, idle power with
its bound, the scan shift of all 22 chains, the four-state reset check, the
TopMetal2 spacing, the clock gate check, and the read-back of the hand-off
views. What stays open is listed under Open items.

## Release 1.1

Release 1.1 is release 1.0 with the detector's hang time (`DETECT[23:16]`)
and the erased-window rule (*Palawan-PBL specification*, Releases). It adds:

- the RTL, model and testbench patches in `eco/`, with the `hang,erased`
  bench run and the design files `designs/pbl_stream_hang.json` and
  `designs/pbl_top_hang.json`
- the partition ECO (`make hang-layout`): `scripts/eco_patch.py` finds the
  new and changed registers against 1.0's final netlist and copies their
  cones, and the stages in `flow/pbl_stream_hang/` edit, repair, route,
  finish and extract 1.0's routed partition into `build/pbl_stream_hang/`
- the top on the 1.1 partition (`make top-hang-layout`), which keeps 1.0's
  routed database in `build/pbl_top_hang/` and merges the 1.1 partition GDS
- the sign-off configurations `signoff/pbl_stream_hang.toml` and
  `signoff/pbl_top_hang.toml`, with the locked limits, a `[frozen]` table
  against 1.0's final layout and netlist, and the ECO's goals
- the proofs that 1.1's detector with the hang at 0, and its register block
  with the hang held at 0, equal 1.0's (`make proofs`)

Release 1.1's ECO targets named here run at 88a0ce9, since the ECO has left
the build. At that commit `make signoff` builds both releases from a clean
checkout and signs off all four configurations with the own checks of both
releases, and `make handoff` builds 1.1's views. The figures below come from the release runs, and
those of the own checks from the record run (run record
`runs/15_release_1_1.rst`); the ECO's figures are in
`runs/14_partition_eco.rst`.

![Cells added by the ECO around the detector](runs/images/eco_cells_detect.png)

| Target | Limit | Release 1.1 | Run |
|---|---|---|---|
| Start cells moved | goal 0 | 0 | partition sign-off run, frozen |
| Cells added | goal at most 360 (1% of 36,042), top 0 | 192 added, 25 swept, 0 resized, 399 nets rerouted; top 0 added, removed or resized | both 1.1 sign-off runs, frozen |
| Clock | 7.142 ns (140 MHz) | partition setup +0.801 ns slow, hold +0.099 ns fast, shift setup +19.656 ns; top setup +0.284 ns, hold +0.149 ns, shift setup +0.666 ns | both 1.1 sign-off runs |
| Flat timing over both levels | no negative slack | func: setup +0.325 ns slow, hold +0.099 ns fast; shift: setup +1.964 ns slow, hold +0.099 ns fast | `make signoff-checks-hang` |
| core_clk insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.908 ns slow, 1.777 ns fast; skew 0.334 ns slow, 0.189 ns fast over 28,158 sinks | same |
| Lane capture and spread | window met, at most 0.3 ns | setup at least 1.073 ns, hold at least 1.412 ns; spread 0.107 ns slow, 0.045 ns fast | same |
| Latency and symbol period | at most 1,200 and 560 cycles | 1,104 and 556 cycles (workload lanes at 12.45 to 12.48 ns; 560.07 at 12.5 ns) | testbench, 1.1 |
| Idle standard-cell power | at most 15% of full load | 13.57% (31.4 mW idle against 231.3 mW, typical corner), bounded 13.57% to 13.57% | `make signoff-checks-hang` |
| Clock gates, hang set | closed in idle, open with work | pass with a hang of 40 in the workload | same |
| Scan | every chain flushed | 4 partition and 22 top chains, the partition's chains 2 and 3 now 1,562 and 1,567 flops | same |
| Static IR drop | 2% in a partition, 1% at the top | partition 0.056%, top 0.147% | both 1.1 sign-off runs |
| Cells | 34,000 per partition, 20,000 top in synthesis | 31,043 per partition, 15,710 top; 36,209 placed per partition, 168,212 in the block | same |
| Power | none | partition 40.8 mW, top 195.4 mW, typical | same |
| Coverage, mutants | the locked bars | partition 97.0% / 92.8%, 93.3% / 85%; top 97.6% / 94.3%, 96.7% / 85% | same |
| DRC, LVS | clean | 0 markers, LVS clean at both levels | same |
| Hand-off read-back | sign-off's slack | within 0.4 ps in both modes at both corners with sign-off's cell Liberty, against the record run's pbl_top_hang | `make handoff-readback` |

## Release 1.2

Release 1.2 is the 160 MHz speed grade of release 1.1: the same function,
registers and cycle counts, with `core_clk` at 6.25 ns (*Palawan-PBL
specification*, Speed grade 160 MHz). It adds:

- the grade's make rules in `grade/`: its sources in `build/grade_src/`
  (`rtl/`, then 1.1's patches, then the grade's own, of which there are
  none), and both levels built by the released flow at 6.25 ns into
  `build/pbl_stream_160/` and `build/pbl_top_160/`
- the core period as a parameter of the constraints and own checks
  (`CORE_PERIOD_NS`, `CHECK_PERIOD_NS`), and a hold repair at the top that
  keeps 0.5 ns of setup (`TOP_HOLD_SETUP_MARGIN`, unset for 1.0), each with
  1.0's value as default; 1.0's and 1.1's final DEF and netlists rebuild byte
  for byte, and `make signoff` checks them against `runs/release_layouts.sha1`
- the design files `designs/pbl_stream_160.json` and `designs/pbl_top_160.json`
  (6.25 ns for every bench run) and the configurations
  `signoff/pbl_stream_160.toml` and `signoff/pbl_top_160.toml` with the
  locked 160 MHz limits
- the grade's hand-off views (`make handoff-1.2`), the layout pictures below,
  and the run records `runs/16_grade_160_classes.rst` (timing by class),
  `runs/17_released_layouts.rst`, `runs/18_grade_160_latency.rst` and
  `runs/19_release_1_2.rst`

Timed by class at 6.25 ns, release 1.1 needed no pipeline stage, so the
grade's RTL is 1.1's. The figures below come from the grade's release run of
78437db, whose sign-off figures and own checks equal those of the record runs
of the same layouts (run record `runs/19_release_1_2.rst`).

![Routed pbl_stream_160](doc/images/pbl_stream_160_route_small.png)
![Routed pbl_top_160](doc/images/pbl_top_160_route_small.png)

| Target at 160 MHz | Limit | Release 1.2 | Run |
|---|---|---|---|
| Clock | 6.25 ns (160 MHz), uncertainty 0.188 ns | partition setup +0.549 ns slow, hold +0.095 ns fast, shift setup +19.925 ns; top setup +0.222 ns, hold +0.138 ns, shift setup +0.551 ns | both grade sign-off runs |
| Bounds in the constraints | none above 6.25 ns | 6.25 ns (one period), 3.125 ns (register outputs), 5.0 ns (`scan_in` to a partition pin) | top sign-off run, sdc |
| Flat timing over both levels | no negative slack | func: setup +0.222 ns slow, hold +0.095 ns fast; shift: setup +1.083 ns slow, hold +0.095 ns fast | `make signoff-checks-1.2` |
| core_clk insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.953 ns slow, 1.796 ns fast; skew 0.333 ns slow, 0.163 ns fast over 28,158 sinks | same |
| Lane capture and spread | window met, at most 0.3 ns | setup at least 1.077 ns, hold at least 1.414 ns; spread 0.105 ns slow, 0.044 ns fast | same |
| Latency | at most 1,200 cycles | 1,192 cycles (back-to-back windows; a window alone about 1,099) | testbench at 6.25 ns |
| Symbol period | at most 640 cycles | 626 cycles (workload lanes at 12.45 to 12.48 ns; 640.0 at 12.5 ns) | testbench at 6.25 ns |
| Idle standard-cell power | at most 15% of full load | 13.71% (34.8 mW idle against 254.0 mW, typical corner, 160 MHz activity), bounded 13.71% to 13.71% | `make signoff-checks-1.2` |
| Clock gates, hang set | closed in idle, open with work | pass with a hang of 40 in the workload at 6.25 ns | same |
| Scan | every chain flushed | 4 partition and 22 top chains, partition chains of 1,557 and 1,558 flops | same |
| Four-state reset | no unknown control output | pass on the grade's RTL | same |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 of 154 shapes closer | same |
| Slew and load on the top's nets | within the library's characterised range | worst slew 1.635 ns of 2.507 ns (`u_stream2_slice` input), worst load 252 fF of 300 fF, slow corner | top grade sign-off run, electrical |
| Clock-path slew | where the SDC limits it | the SDC sets no clock-path limit; every clock pin meets the Liberty limit (electrical) | both grade sign-off runs |
| Static IR drop | 2% in a partition, 1% at the top | partition 0.063%, top 0.206% | both grade sign-off runs |
| Cells | 34,000 per partition, 20,000 top in synthesis | 31,259 per partition, 15,678 top; 36,344 placed per partition, 24,034 in the top, 169,410 in the block | same |
| Power | none | partition 44.2 mW, top 212.7 mW, typical, workload at 160 MHz | same |
| Coverage, mutants | the locked bars | partition 97.0% / 92.8%, 93.3% / 85%; top 97.6% / 94.3%, 96.7% / 80% | same |
| DRC, LVS | clean | 0 markers, LVS clean at both levels | same |
| Hand-off read-back | sign-off's slack | within 0.1 ps in both modes at both corners with sign-off's cell Liberty | `make handoff-readback-1.2`, working copy |

## Release 1.3

Release 1.3 is the 160 MHz grade laid out anew so that a product can be built
on it (*Palawan-PBL specification*, Release 1.3). Releases 1.0 to 1.2 stay as
they are and rebuild byte for byte. It adds:

- its make rules in `rel13/`: sources in `build/src_13/` (`rtl/` and `tb/`,
  then 1.1's patches, then 1.3's in `rel13/rtl` and `rel13/tb`), both levels
  at 6.25 ns into `build/pbl_stream_13/` and `build/pbl_top_13/`, the design
  files `designs/pbl_*_13.json` and the configurations
  `signoff/pbl_stream_13.toml` and `signoff/pbl_top_13.toml`, which include
  the locked 160 MHz limits
- the reorder read: a bit-reversed frame is read back in natural order from
  50 cycles after its first write (`rel13/rtl/20_reorder_read.patch`), found
  by a committed trace of the engine's frame grants (`make rel13-grant-trace`,
  `runs/20_latency_160_trace.rst`), so that the latency budget holds 1,200
  cycles by its bounds (1,199 with both waits of back-to-back windows)
- `REVISION` at 0x03, 0x0103, from 16 kept tie cell pairs
  (`rel13/rtl/30_revision.patch`, `make check-revision`)
- spare cell groups in both levels, placed before the chains are stitched
  (`flow/common/spares.tcl`, `make spare-cells`, `runs/23_spare_cells.rst`)
- transition limits of 1.0 ns on data nets and 0.5 ns on clock paths in both
  modes, the `scan_clk` trunk built as a clock (`flow/pbl_top/trunks.tcl`,
  `runs/22_clock_trunks.rst`), the top's long nets driven for their wire
  (`flow/pbl_top/long_nets.tcl`, `runs/21_long_top_nets.rst`), local tie
  cells for constant nets and a design repair on the routed partition, and
  the own clock-slew check (`make clock-slew`)
- bench cases as patches on 1.3's copy: the register model's `REVISION`,
  the latency run at eight lane phases and 100 ppm each way, and a lane FIFO
  backlog that catches top mutant 93 at 6.25 ns
- every new setting as a parameter whose default is 1.0's; `make signoff`
  compares 1.0's to 1.2's final DEF and netlists with
  `runs/release_layouts.sha1` and the constraints that sign-off reads for
  them with `runs/release_constraints.sha1`

The figures below come from the release run in a clean clone of fae3ae7:
both levels' sign-off runs with the release bars, `make signoff-checks-1.3`
on them, and `make handoff-readback-1.3` (run record
`runs/24_release_1_3.rst`). The record runs in the working copy and in a
second clean clone gave the same figures.

![Routed pbl_stream_13](doc/images/pbl_stream_13_route_small.png)
![Routed pbl_top_13](doc/images/pbl_top_13_route_small.png)

| Target at 160 MHz | Limit | Release 1.3 | Run |
|---|---|---|---|
| Clock | 6.25 ns, uncertainty 0.188 ns | partition setup +0.352 ns slow, hold +0.077 ns fast, shift setup +19.792 ns; top setup +0.449 ns, hold +0.115 ns in both modes | both release runs |
| Flat timing over both levels | no negative slack | func: setup +0.352 ns slow, hold +0.077 ns fast; shift: setup +0.544 ns, hold +0.077 ns | `make signoff-checks-1.3` |
| core_clk insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.544 ns slow, 1.692 ns fast; skew 0.332 ns and 0.251 ns over 28,418 sinks | same |
| Data transition | 1.0 ns | partition and top pass at every corner; top worst 0.697 ns, worst load 91.8 fF of 300 fF (1.2: 1.635 ns, 252 fF) | both release runs, electrical |
| Clock-path transition | 0.5 ns | worst 0.297 ns (partition) and 0.279 ns (top) at slow, 0 pins over in both modes at three corners | `make clock-slew` in `signoff-checks-1.3` |
| Latency | at most 1,200 cycles, by the budget's bounds and by the worst phase | budget 1,199 (1,136 with the RTL's step); bench 1,025, worst of 24 lane phase scenarios | both release runs, bench at 6.25 ns |
| Symbol period | at most 640 cycles | 637 cycles (workload lanes at 12.45 to 12.48 ns; 640.0 at 12.5 ns) | same |
| `REVISION` | 0x0103, settable by metal alone | 0x0103 as wired from 32 kept tie cells, each bit read as a signal | `make check-revision` |
| Spare cells | every row within 150 um of a group | partition 42 groups, 588 cells (1.56%), 137.7 um; top 96 groups, 1,344 cells (5.04%), 139.1 um | `make spare-cells` |
| Idle standard-cell power | at most 15% of full load | 14.89% (37.5 mW idle against 251.9 mW, typical corner), bounded 14.89% to 14.89%; the rise from 13.71% is spare flops (0.89 mW) and clock cells (1.86 mW) | `make signoff-checks-1.3`, `make idle-power-groups` |
| Lane capture and spread | window met, at most 0.3 ns | every lane inside its window at both corners, clock minus data spread 0.099 to 0.106 ns slow and 0.042 to 0.044 ns fast; least margin to the window 1.075 ns setup and 1.414 ns hold slow, 1.172 ns and 1.490 ns fast | same; the margins from the same check on the working copy's layout, which equals the release run's byte for byte |
| Clock gates, hang set | closed in idle, open with work | pass with a hang of 40 at 6.25 ns | same |
| Scan | every chain flushed | 4 partition chains of 1,568 flops and 22 top chains | same |
| Four-state reset | no unknown control output | pass on 1.3's RTL | same |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 of 154 shapes closer | same |
| Static IR drop | 2% in a partition, 1% at the top | partition 0.060%, top 0.165% | both release runs |
| Cells | 34,000 per partition, 20,000 top in synthesis | 31,288 per partition, 15,782 top; 37,674 placed per partition, 26,676 in the top | same |
| Coverage, mutants | the locked bars | partition 97.0% / 92.8%, 90% / 85%; top 97.6% / 94.3%, 96.7% / 85% | same |
| Power | none | partition 43.2 mW, top 210.2 mW, typical, workload at 160 MHz | both release runs |
| DRC, LVS | clean | 0 markers, LVS clean at both levels | both release runs |
| Hand-off read-back | sign-off's slack | within 0.1 ps in both modes at both corners with sign-off's cell Liberty; up to 57 ps less setup with the kit's | `make handoff-readback-1.3` |

## Release 1.4

Release 1.4 makes the first change on metal alone to release 1.3
(*Palawan-PBL specification*, Release 1.4): `STATUS[9]` becomes `PULSE` in
every partition, sticky, set by every pulse event and cleared by writing 1,
and `REVISION` reads 0x0104. Releases 1.0 to 1.3 stay as they are. It adds:

- its sources in `eco/rel14/`: two RTL patches and the bench patches,
  applied by `eco/rel14/rel14.mk` to a copy of 1.3's sources in
  `build/src_14/` and never to 1.1 to 1.3; the design files
  `designs/pbl_*_14.json` and the configurations `signoff/pbl_stream_14.toml`
  and `signoff/pbl_top_14.toml`, which include the locked 160 MHz limits and
  a `[frozen]` table against 1.3's final layout of their level
- the change on the layout, scripted for each level
  (`flow/pbl_stream_14/`, `flow/pbl_top_14/`, `flow/common/metal_eco*.tcl`):
  the edit finds its nets and spares in 1.3's final netlist and stops on one
  that is missing or in use, the router routes the changed nets alone with
  every other wire held, and the finish runs no placement, tree, repair or
  fill step. The partition takes spare group 25 (one flop, six gates) and
  changes 16 nets; the top moves `REVISION` bits 0 and 1 to their tie-low
  cells and bit 2 to its tie-high cell (6 nets)
- the pulse run in the sign-off bench at both levels, the changed
  expectations of the register model and the backpressure run, a unit
  testbench that pins the sample on which a `hang` write acts, and proofs of
  three mutant survivors (`make rel14-unit-hang`, `make rel14-proofs`)
- the spare check's report of spares in use and left, the revision check at
  0x0104 with its failure at 0x0103, the partition's pins against 1.3's, and
  the chain lengths against 1.3's, in `make signoff-checks-1.4`

The figures below come from the release run in a clean clone of 8dd03f6,
which equal those of the record runs in a clean clone of fc61218 on the same
layouts (run record `runs/25_release_1_4.rst`). Release 1.4's make targets
named here run at 8dd03f6, since its change on metal alone has left the build.

| Target at 160 MHz | Limit | Release 1.4 | Run |
|---|---|---|---|
| Change on metal alone | no cell added, removed, resized or moved; only the change's nets rerouted | partition 0, 0, 0, 0 and 16 nets; top 0, 0, 0, 0 and 6 nets; pins, pin order, ports, outline, base layers and clock tree as in 1.3 | both release runs, frozen |
| Clock | 6.25 ns, uncertainty 0.188 ns | partition setup +0.352 ns slow, hold +0.077 ns fast, shift setup +19.792 ns; top setup +0.449 ns, hold +0.115 ns in both modes | both release runs |
| Paths of the change | no negative slack | to the spare flop's D +3.742 ns setup, +0.256 ns hold; its `RESET_B` +2.483 ns recovery, +0.282 ns removal; from it +4.472 ns and +0.167 ns | `make rel14-record` |
| Flat timing over both levels | no negative slack | func: setup +0.352 ns slow, hold +0.077 ns fast; shift: setup +0.544 ns, hold +0.077 ns | `make signoff-checks-1.4` |
| core_clk insertion and skew, flat | at most 5.1 ns and 0.7 ns | 3.544 ns slow, 1.692 ns fast; skew 0.332 ns and 0.251 ns over 28,418 sinks | same |
| Clock-path transition | 0.5 ns | worst 0.297 ns (partition) and 0.279 ns (top) at slow, 0 pins over | same |
| Latency, symbol period | 1,200 and 640 cycles | 1,025 and 637 cycles in the bench (workload lanes at 12.45 to 12.48 ns; 640.0 at 12.5 ns) | both release runs |
| `REVISION` | 0x0104 | 0x0104 as wired from 32 kept tie cells; the check fails against 0x0103 | `make signoff-checks-1.4` |
| `STATUS.PULSE` | as *Palawan-PBL interfaces* states | the pulse run passes at both levels in RTL and on both netlists | both release runs, bench and gate-level simulation |
| Spare cells | every row within 150 um of a group | partition 7 in use (group 25), 41 flops and 414 gates left; top none in use; 137.7 um and 139.1 um | `make signoff-checks-1.4` |
| Idle standard-cell power | at most 15% of full load | 14.89%, bounded 14.89% to 14.89% | same |
| Lane capture and spread | window met, at most 0.3 ns | spread 0.099 to 0.106 ns slow, 0.042 to 0.044 ns fast | same |
| Clock gates, hang set | closed in idle, open with work | pass with a hang of 40 at 6.25 ns | same |
| Scan | every chain flushed, lengths as in 1.3 | 4 partition chains of 1,568 flops and 22 top chains, each of 1.3's length | same |
| Partition pins | as in 1.3 | 286 pins with 1.3's shapes and order | same |
| Static IR drop | 2% in a partition, 1% at the top | partition 0.060%, top 0.165% | both release runs |
| Coverage, mutants | the locked bars | partition 97.0% / 92.9%, 90% / 85%; top 97.6% / 94.3%, 96.7% / 85% | both release runs |
| Power | none | partition 43.2 mW, top 210.2 mW, typical, workload at 160 MHz | both release runs |
| DRC, LVS | clean | partition 0 markers, LVS clean; top 0 markers, LVS clean | both release runs |
| Hand-off read-back | sign-off's slack | within 0.1 ps in both modes at both corners with sign-off's cell Liberty; with the kit's up to 57 ps less setup and 24 ps less hold, all positive | `make handoff-1.4` and `make handoff-readback-1.4` in the release run's clone |

![Changed wires of the 1.4 partition](runs/images/25_eco_partition.png)

## Release 1.5

Release 1.5 mends three faults that every earlier release has, in both
grades (*Palawan-PBL specification*, Release 1.5): each owed filler of the
blanked stream keeps its sample's TLAST, and a lost last sample's TLAST goes
on its window's last beat; a position whose window has ended turns stale at
sample p+99 counted across windows; and `CTL_ERRORS` counts a malformed set
that arrives while a window is in flight. It adds:

- the RTL and bench patches in `eco/rel15/`, applied by `eco/rel15/rel15.mk`
  to a copy of 1.1's sources (`build/src_15_140/`) and of 1.4's
  (`build/src_15_160/`); the five bench cases are parts of the `backpressure`,
  `drops` and `channel` runs, and each of the first four fails in both
  grades without its mend; the fifth holds every stream at 255 owed fillers
  past its window's end and fails on the top's mutant 95
- both levels of both grades laid out anew (`make rel15-flow`), the 140 MHz
  grade with release 1.0's settings and the 160 MHz grade with 1.3's, into
  `build/pbl_stream_15_140/`, `build/pbl_top_15_140/`,
  `build/pbl_stream_15_160/` and `build/pbl_top_15_160/`
- the design files `designs/pbl_*_15_*.json` and the configurations
  `signoff/pbl_stream_15_140.toml`, `signoff/pbl_top_15_140.toml`,
  `signoff/pbl_stream_15_160.toml` and `signoff/pbl_top_15_160.toml` with the
  locked limits of their grade, and the own checks of each grade
  (`make signoff-checks-1.5-140`, `make signoff-checks-1.5-160`)

The figures below come from record runs on the layouts of d3eacbe: the
140 MHz grade's of the working copy at 893e350, `pbl_stream_15_160`'s at
8758356 and `pbl_top_15_160`'s at cb423e6; and from
`make signoff-checks-1.5-140` and `make signoff-checks-1.5-160` on them
(run record `runs/26_release_1_5.rst`).

![Routed pbl_stream_15_140](doc/images/pbl_stream_15_140_route_small.png)
![Routed pbl_top_15_140](doc/images/pbl_top_15_140_route_small.png)
![Routed pbl_stream_15_160](doc/images/pbl_stream_15_160_route_small.png)
![Routed pbl_top_15_160](doc/images/pbl_top_15_160_route_small.png)

| Target | Limit | Release 1.5 | Run |
|---|---|---|---|
| Mends at the ports | as *Palawan-PBL interfaces* states | the four cases pass in both grades in the simulator and in the sign-off bench; without its mend each fails in both grades | `make rel15-bench-140`, `-160`; 140 MHz record runs, bench and gate-level simulation |
| Clock, 140 MHz grade | 7.142 ns | partition setup +0.844 ns slow, hold +0.079 ns fast, shift setup +19.727 ns; top setup +0.459 ns slow, hold +0.150 ns fast, shift setup +0.529 ns | 140 MHz record runs |
| Flat timing, 140 MHz grade | no negative slack | func: setup +0.565 ns slow, hold +0.079 ns fast; shift: setup +2.004 ns slow; core_clk insertion 3.732 ns slow, 1.660 ns fast, skew 0.371 ns and 0.167 ns over 29,178 sinks | `make signoff-checks-1.5-140` |
| Idle standard-cell power, 140 MHz grade | at most 15% of full load | 13.96%, bounded 13.96% to 13.96%, with the bench writing every place of the owed-TLAST rings first | same |
| Clock gates, scan, four-state, lane capture, TopMetal2, 140 MHz grade | as in release 1.1 | clock gates pass with a hang of 40; 4 partition chains of 1,621 and 1,622 flops and 22 top chains flushed; every control output known after reset; every lane inside its window at both corners; 0 of 154 TopMetal2 shapes closer than 5 um | same |
| Latency and symbol period, 140 MHz grade | 1,200 and 560 cycles | 1,104 and 556 cycles (workload lanes at 12.45 to 12.48 ns; 560.07 at 12.5 ns) | partition record run |
| Static IR drop, 140 MHz grade | 2% in a partition, 1% at the top | partition 0.046%, top 0.247% | 140 MHz record runs |
| Cells, 140 MHz grade | 34,000 per partition, 20,000 top in synthesis | 33,064 per partition, 15,717 top; 38,605 placed per partition (6,485 flops) | same |
| Coverage, mutants, 140 MHz grade | the locked bars | partition 97.0% / 92.9%, 90% / 85%; top 97.6% / 94.3%, 96.7% / 80% | same |
| Power, 140 MHz grade | none | partition 42.0 mW, top 202.3 mW, typical | same |
| DRC, LVS, 140 MHz grade | clean | 0 markers and LVS clean at both levels | same |
| Sign-off, 140 MHz grade | SIGNOFF PASS at both levels | partition 29 checks, top 30 checks | 140 MHz record runs |
| Clock, 160 MHz grade | 6.25 ns | partition setup +0.544 ns slow, hold +0.087 ns fast, shift setup +20.054 ns; top setup +0.132 ns slow, hold +0.146 ns fast, shift setup +0.607 ns | 160 MHz record runs |
| Partition sign-off, 160 MHz grade | SIGNOFF PASS | 29 checks: bench 15 of 15, coverage 97.0% / 93.0%, mutants 90% / 85%, gate-level simulation, DRC, LVS, IR 0.055%, power 44.6 mW | partition record run |
| Flat timing, 160 MHz grade | no negative slack | func: setup +0.090 ns slow (an input port path through two hold delay cells), hold +0.087 ns fast; shift: setup +0.547 ns slow; core_clk insertion 3.401 ns slow, 1.583 ns fast, skew 0.388 ns and 0.214 ns over 29,439 sinks | `make signoff-checks-1.5-160` |
| Idle standard-cell power, 160 MHz grade | at most 15% of full load | 14.58%, bounded 14.58% to 14.58% | same |
| Own checks, 160 MHz grade | as in release 1.3 | clock gates; 4 partition chains of 1,632 flops and 22 top chains flushed; four-state; clock slew at most 0.288 ns against 0.5 ns; lanes inside their windows; 0 of 154 TopMetal2 shapes closer than 5 um; `REVISION` 0x0104 on 32 tie cells; spare cells within 137.7 um and 139.1 um of every row point | same |
| Top sign-off, 160 MHz grade | SIGNOFF PASS | 30 checks: bench 20 of 20, coverage 97.6% / 94.4%, mutants 96.7% / 85% (survivors 28, 94, 110, 111), gate-level simulation, DRC 0 markers over 862 rules, LVS clean with the partition black-boxed on its PASS run, IR 0.184%, power 215.4 mW | top record run |
| Latency, symbol period, cells, 160 MHz grade | 1,200 and 640 cycles; 34,000 per partition, 20,000 top in synthesis | 1,025 and 637 cycles; 33,186 per partition, 15,729 top; 39,745 placed per partition, 27,661 in the top, 142,792 over both levels | 160 MHz record runs |
| Hand-off read-back | sign-off's slack | both grades within 0.3 ps in both modes at both corners with sign-off's cell Liberty; with the kit's, 140 MHz up to 161 ps and 160 MHz up to 71 ps less setup, up to 18 ps less hold, all positive | `make handoff-readback-1.5-140`, `-1.5-160` |

## Targets and results, release 1.0


| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 7.142 ns (140 MHz) | partition setup +0.927 ns slow, hold +0.100 ns fast; top setup +0.284 ns, hold +0.149 ns, both modes, extracted, 5% OCV | both levels' sign-off runs |
| Flat timing over both levels | no negative slack | func: setup +0.327 ns slow, hold +0.100 ns fast; shift: setup +1.967 ns slow, hold +0.100 ns fast | `make checks` |
| core_clk insertion, flat | at most 5.1 ns | 3.906 ns slow, 1.776 ns fast | same |
| core_clk skew, flat | at most 0.7 ns | 0.333 ns slow, 0.189 ns fast over 28,046 sinks | same |
| Lane capture window | met at both corners | setup at least 1.073 ns, hold at least 1.412 ns | `make top-lane-capture` |
| Clock minus data spread per lane | at most 0.3 ns | 0.107 ns slow, 0.045 ns fast | same |
| Latency, last sample to first cleaned subcarrier | at most 1,200 cycles | 1,104 cycles | testbench `latency` run |
| Throughput, symbol period | at most 560 cycles | 556 cycles (workload lanes at 12.45 to 12.48 ns; 560.07 at 12.5 ns) | testbench `workload` run |
| Idle standard-cell power | at most 15% of full load | 13.47%, an estimate from testbench activity (31.1 mW idle against 230.7 mW under load, typical corner); bounded 13.47% to 13.47% by the activity that stays unknown | `make check-idle-power` |
| Static IR drop | 2% in a partition, 1% at the top | partition 0.054%, top 0.147% (ideal supplies at every TopMetal1 pin of the partition and every TopMetal2 pin of the top) | both levels' sign-off runs |
| Stream port delays | 3.2 ns in, 3.6 ns out | met at the top with these budgets | top sign-off run |
| Cells, synthesis | 34,000 per partition, 20,000 top | 30,809 per partition (6,202 flops), 15,710 top (4,362 flops); 133,543 logic cells over both levels, and 167,544 placed cells without fill | both levels' sign-off runs, `make unit-size` |
| Power | none | partition 40.6 mW, top 194.6 mW with four partitions, workload at typical | both levels' sign-off runs |
| DRC, LVS | clean | 0 markers and LVS clean at both levels (a release run over 10,000 cells leaves out the kit's extra rules; the record run of the same commit ran them) | both levels' sign-off runs |
| Die area | goals 1,720,300 um² (partition), 10,184,000 um² (die) | 1,720,233 um², 10,183,414 um² | both levels' sign-off runs |
| Hand-off read-back | sign-off's slack | within 0.4 ps in both modes at both corners with sign-off's cell Liberty | `make handoff-readback` |

## Open items

Nothing is listed in `signoff/pending`. Beyond the limits:

- Mutants: after the `scan` run, six partition and four top mutants survive
  the sign-off command's draw (partition 90% and 85%, top 96.7% and 85%, all
  above the bars). Four are proved to change no output (`make proofs`), and
  two, which hold the reconstruction clock open in the idle half of a frame,
  are caught by the clock gate check, which the command's runs do not
  include. Two clock enable terms are shown unchanged in every cycle of the
  workload, and the partition-level proofs of both stay undecided after
  600 s. The reset of the equalizer's valid pipeline and a channel memory
  read enable held high are unproved (`runs/09_mutant_survivors.rst`).
- The static IR drop is taken with ideal supplies at every TopMetal2 pin of
  the top; the chip's own grid adds its drop on top (*Integration notes*,
  Power).
- Power and the idle ratio are taken at the typical corner from simulation
  without cell delays, so glitch power is not counted.
- Release 1.0's partition timing models, which its top is built and signed
  off on, are timed on the layout flow's own extraction. Flat timing over
  both levels' netlists and sign-off's parasitics covers them. Release 1.1's
  models are timed on the ECO's extraction as sign-off reads it.
- Sign-off times cells with the flow platform's Liberty (revision 0.1.3). With
  the kit's Liberty (0.1.4) the top's hand-off views read up to 93 ps less
  setup slack, still positive (`runs/12_handoff_readback.rst`).

Release 1.1 adds these:

- The top's `[frozen]` table compares its ports, netlist, logic and clock
  tree with 1.0's final netlist. The sign-off command refuses a start that is
  the final layout itself, and the top's layout is 1.0's unchanged, so its
  placement, pins and wires are held instead by a byte comparison of the DEF
  when it is copied (`make top-hang-copy`).
- The proofs cover 1.1's detector with the hang at 0 and its register block
  with the hang held at 0, not the whole partition. The hang's wiring in the
  partition and the erased-window rule rest on the testbench. With the hang
  at 0, 1.1 still differs from 1.0 on a window that is erased throughout,
  as the specification states.
- The testbench places the first sample on which a `hang` write acts only
  within about 15 candidates, since that sample is not visible at the ports.
  Release 1.4's unit testbench of the detector and register block pins it
  exactly (`make rel14-unit-hang`), and a write acting one sample or one
  cycle late fails it.
- The mutant draws of 1.1 leave release 1.0's survivors and none in the new
  logic (partition 2, 23, 90, 97 and 99; top 28, 94, 110 and 111), answered
  as in 1.0. Faults planted by hand in the new logic were each seen to fail
  the bench, but are not kept as cases.
- The ECO placed the `slot_erased` logic beside its flops, 411 um from the
  weight register it reads, which took 0.126 ns from the partition's worst
  setup slack (still +0.801 ns). The pin registers of `cfg_wdata[23:16]` sit
  up to 89 um from their pins (`runs/14_partition_eco.rst`).

Release 1.2 adds these:

- The latency of the 160 MHz grade is 1,192 cycles in the latency run,
  8 under the limit. Consecutive windows of a back-to-back burst start
  exactly four engine steps apart at 6.25 ns, so the later window's first
  frames wait behind the earlier one's last (92 cycles). The upper bounds of
  the budget's steps plus that wait exceed 1,200, so the grade rests on the
  measured figure, and a core clock 1.6% faster would miss by one cycle
  (`runs/18_grade_160_latency.rst`).
- The four-state reset check runs the locked check bench, whose clock is
  fixed at 7.142 ns, on the grade's RTL. It is a simulation without delays,
  so the period sets only its time scale, but it did not run at 6.25 ns.
- The top's read-back, stream slices and split and merge nets lead the
  grade at +0.222 to +0.408 ns. Their drivers and repeaters are left to the
  flow's repair; a bound on wire length was tried and added nothing.
- With the kit's cell Liberty in place of sign-off's, the grade's hand-off
  views read up to 88 ps less setup slack, still positive, as in release 1.0.
- The grade's mutant draws are 1.1's and leave 1.1's survivors (partition
  2, 23, 90, 97 and 99; top 28, 94, 110 and 111) and one more at the top,
  93: in lane 3's FIFO it writes one bit of one entry on every lane cycle.
  1.1's `lane_reset` run catches it at 7.142 ns, and no run catches it at
  6.25 ns. The testbench is held at release 1.1's content for this release,
  so no run was added for it, and the cause was not traced.

Release 1.3 adds these:

- The eight configurations were signed off in two clean clones, not one run:
  1.0 to 1.2 in one of 1751a09, 1.3 in one of fae3ae7, which differ in
  documents and the idle power report only.
- The latency budget holds 1,200 cycles by its bounds with 1 cycle to spare
  when both waits of back-to-back windows are taken at the scheduler's rule
  (1,199); the tighter 1,136 rests on the RTL's exact step of 139 cycles. The
  symbol period is 637 cycles of 640 with the workload's lanes at 12.45 to
  12.48 ns (640.0 at 12.5 ns, so it shows no margin of the design's own), and between 6.4 and 6.9 ns the
  latency run reads up to 1,127 cycles. The reorder read shortens the wait
  behind the younger window's first frame to 9 cycles but does not remove it.
- The latency run re-phases lane 0 alone; lanes 1 to 3 keep their start-up
  periods. The grant trace binds into the reconstruction unit and is not part
  of the sign-off bench, which also runs on netlists.
- Four hand-made mutants of the reorder read that only make the design slower
  (read-back points 51, 53 and 57, the readable flag a cycle late) pass the
  full bench, and the sign-off command's draw holds none of them. The patched
  unit testbench, which CI runs and sign-off does not, fails all four on a
  frame that waits while the engine is free (53 tried after the release run,
  in a working copy; it is not kept as a case).
- The top carries 3.96% spare gates (5.04% with their ties) against the
  plan's 3%, because its 480 um bands need two rows of groups. Lanes 1 and 2
  got no spare flop, and eleven groups stand in the west strip.
- The long-net step does not keep the long nets to the upper layers: on
  Metal4 to TopMetal1 they had no lower load and took the strips' vertical
  tracks, which cost setup (`runs/21_long_top_nets.rst`). Hold at the top's
  stream outputs fell by about 0.04 ns with it.
- The `scan_clk` trunk follows a fixed way (north pin, west strip), and the
  routed partition's design repair is one round on the flow's own extraction.
- The survivors of 1.3's draws are 1.0's (partition 2, 20, 23, 90, 97, 99; top
  28, 94, 109, 110); mutant 93 is caught at 6.25 ns.
- The idle ratio is 14.89% against 15% (13.71% in 1.2). `make
  idle-power-groups` puts the 2.69 mW rise in the spare flops' clock pins
  (0.89 mW) and in the clock cells (1.86 mW; 65 more at the top, 27 more in
  each partition), which sit ahead of the clock gates; it does not split the
  clock cells by cause. Neither a gated spare clock nor fewer spare flops was
  tried. The changed idle power check fails its bad case and reads 13.47%,
  13.57% and 13.71% on 1.0 to 1.2, as before.
- CI leaves out the 160 MHz grade's bench runs (below).

Release 1.4 adds these:

- K4's one `make signoff` of all ten configurations was not made. 1.4's
  release run of 8dd03f6 signed off 1.4 alone, and 1.0 to 1.3 were rebuilt
  and compared byte for byte at fc61218 but not signed off again there;
  their sign-off runs stand from 1751a09 and fae3ae7 on the same layouts and
  constraints. From release 1.5 on, `make signoff` builds 1.5's grades only.
- The idle ratio stays at 14.89% of 15% (K1): a change on metal alone can
  not move the clock cells or the spare flops' clocks.
- Lanes 1 and 2 still have no spare flop (K2), so no change in their lane
  domains can be made on metal alone.
- The equivalence reference of the partition takes the engine's modules
  from 1.3's synthesis: with 1.4's own synthesis, whose gates all moved, 17
  product bits of a rotator stayed undecided. The sign-off's `rtl` check
  compares the final netlist with 1.4's RTL directly.
- The survivors of 1.4's draws are 1.3's. Mutant 97 (the equalizer's busy
  term) stays open, with a new proof on the reconstruction unit and engine
  undecided after 600 s. The proofs of 2, 94 and 110 rest on input rules
  argued from the RTL (the scheduler's push rule and the equalizer's write
  order; a stale write to address 0 rewritten before a read; no channel set
  load meeting a read), and 28 and 99 are caught only by the clock gate
  check. The proof of 23 is taken on 1.0's `pbl_ctl`, not on 1.4's.
- The pulse run's lane soft reset case has no mutant that can fail it,
  since `pbl_ctl` takes no signal from a lane's soft reset; it was seen to
  fail on 1.3's RTL only. Its sweep of write offsets (13 to 21 cycles) is
  tied to 1.3's cycle counts.
- The frontend unit testbench has not built under its own make rules since
  release 1.1, whose `hang` port it leaves open; its four `STATUS`
  expectations were changed for 1.4 and checked with that lint warning made
  non-fatal.
- The change's nets are long for their drivers (`cfg_wdata_q[9]` from 81 to
  313 um, the read term 173 um), because group 25 stands 135 to 220 um from
  the register block's read logic; their paths keep at least 0.79 ns of
  setup and 0.17 ns of hold slack.

Release 1.5 adds these:

- The 140 MHz grade's record runs are of 893e350, before case E and the
  GDS with zero time stamps, on the same layouts and RTL; its bench and
  mutants passed with case E at 8758356 (`--only lock,design,bench,mutants`),
  not its full sign-off. The release runs of both grades with the release
  bars were not made.
- The second record runs' top draw left survivor 95 in both grades: the
  `replace` term of the loss condition `lose` inverted in `u_stream3`'s
  blanker, since only stream 0 was held long enough to owe 255 fillers.
  Case E now holds all four streams there and catches it in both grades.
  The case pins `LOST` after a window's end, not the cycle of a
  sample dropped at 255 owed fillers. The other top survivors are 1.1's (28,
  94, and 110 and 111, numbered 111 and 112 in the 140 MHz grade).
- `stale_behind_waiting` in the drops run passes with or without the stale
  mend: under the new rule its head position could not wait across a window
  long enough to make the others stale. The new rule is held by the second
  `wait_across_windows` case and by case C. Case C checks that position 416
  is dropped after sample p+99 has left the lane and by the end of the next
  window, but not the exact cycle, since its drop packet leaves behind the
  first window's spectra.
- Case C builds each of its three bursts in a function of its own, because
  in Verilator 5.046 pushes through an array of class handles indexed in a
  loop landed in the wrong elements (reproduced in a small test).
- The frontend unit testbench expects exact `CTL_ERRORS` counts, which the
  set mend raises (a stray word in the skip state now counts); it does not
  build under its own make rules since 1.1 and was not changed or run.
- The owed-TLAST ring has no reset. The idle power check therefore has the
  bench write every place of the rings first (`+fill_owed_rings`); without
  it the check failed, 3,164 pins having no known rate.
- `REVISION` reads 0x0104 in the 160 MHz grade of release 1.5 as in 1.4,
  since the release adds no register change.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells and macros only inside the `pbl_sram_*`, `pbl_clk_*`, `pbl_sync` and `pbl_rst_sync` wrappers |
| `tb/` | the bit-exact stream model and the self-checking top-level testbench; `tb/unit/` holds the unit testbenches |
| `eco/` | release 1.1's patches to the RTL, model and testbench and the make rules that apply them; `eco/rel14/` holds release 1.4's patches, unit cases and proofs, applied to a copy of 1.3's sources, and `eco/rel15/` release 1.5's mends and bench cases with the make rules that copy both grades' sources and lay them out |
| `grade/` | the 160 MHz grade of release 1.2: the make rules that copy its sources, build both levels at 6.25 ns with the released flow, sign them off and write their hand-off views |
| `rel13/` | release 1.3: its RTL and bench patches and new files, and the make rules that copy its sources, build both levels at 6.25 ns, trace the frame grants, sign them off and write their hand-off views |
| `constraints/` | SDC of both levels, func and shift modes |
| `flow/` | the layout stages of both levels, with the floorplan, grid and clock tree designed in them, and the hand-off views; release 1.1's ECO stages and release 1.4's change on metal alone (`flow/pbl_stream_hang/`, `flow/pbl_top_hang/`, `flow/pbl_stream_14/`, `flow/pbl_top_14/`, `flow/common/metal_eco*.tcl`) stay here outside the build |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `scripts/` | the project's own checks: floorplan and scan targets, TopMetal2 spacing, lane capture, flat timing, idle power, scan shift, the read-back of the hand-off SDC and views; the lane capture document, the size tables and the report of worst paths by class |
| `doc/` | specification, interfaces, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `proofs/` | equivalence proofs of mutants that the testbench cannot catch, with their patches, and of release 1.1 with the hang at 0 against release 1.0 |
| `tests/cases/` | inputs written for the checks, bad cases among them |

## Building

The tools the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Yosys with ABC, with the
IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command run by CI (`.ci/run`): function checks of both levels in release 1.0 with coverage and in release 1.5's 140 MHz grade with mutants, the lock and design checks of the 160 MHz grade, 1.4's hang unit testbench, survivor proofs and clock gate cases, the partition's flow through placement with its floorplan check and equivalence for 1.0 and both grades of 1.5, the early constraint checks of both levels and of the 1.5 partitions, the 1.3 reconstruction unit testbench with its read-back cases, the own checks on their bad cases, and the mutant proofs with theirs |
| `make signoff` | release 1.5 in both grades from a clean checkout to GDS, then the sign-off command on its four configurations and the own checks of each grade; `SIGNOFF_RELEASES` takes a list of `1.5-140`, `1.5-160`, `1.0`, `1.2` and `1.3`, the last three compared byte for byte with their released layouts and constraints, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make rel15-flow` | both levels of both grades of release 1.5 into `build/pbl_stream_15_140/`, `build/pbl_top_15_140/`, `build/pbl_stream_15_160/` and `build/pbl_top_15_160/`; `rel15-flow-140` and `rel15-flow-160` build one grade |
| `make signoff-checks-1.5-140`, `make signoff-checks-1.5-160` | the own checks of each grade on its RTL, bench and sign-off runs |
| `make handoff-1.5-140`, `make handoff-1.5-160` | each grade's hand-off views in `build/handoff_1.5_140/` and `build/handoff_1.5_160/`; `make handoff-readback-1.5-140` and `-1.5-160` time them against the grade's top sign-off run |
| `make rel15-bench-140`, `make rel15-bench-160` | the sign-off bench on a grade's RTL in the simulator, with the runs in `REL15_BENCH_ARGS` |
| `make stream-layout` | the partition of release 1.0 to GDS, with its abstract and timing views at three corners |
| `make top-flow` | the top level of release 1.0, once the partition's views exist |
| `make handoff` | release 1.0's hand-off views in `build/handoff_1.0/` (see *Integration notes*) |
| `make handoff-readback` | the top's worst slack from the hand-off views alone, beside a sign-off run of the top |
| `make grade-flow` | both levels of release 1.2 at 6.25 ns into `build/pbl_stream_160/` and `build/pbl_top_160/` |
| `make signoff-checks-1.2` | release 1.2's own checks, with the workloads at 6.25 ns |
| `make handoff-1.2` | release 1.2's hand-off views in `build/handoff_1.2/`; `make handoff-readback-1.2` times them against its top sign-off run |
| `make grade-path-classes` | release 1.2's worst paths by class from its sign-off runs |
| `make rel13-flow` | both levels of release 1.3 at 6.25 ns into `build/pbl_stream_13/` and `build/pbl_top_13/` |
| `make signoff-checks-1.3` | release 1.3's own checks, with the clock-slew, `REVISION` and spare cell checks |
| `make handoff-1.3` | release 1.3's hand-off views in `build/handoff_1.3/`; `make handoff-readback-1.3` times them against its top sign-off run |
| `make rel13-grant-trace` | the latency run at 6.25 ns with the engine's frame grants printed |
| `make release-constraint-sums` | the constraints that sign-off reads for releases 1.0, 1.2 and 1.3 against `runs/release_constraints.sha1` |
| `make doc-images` | the README's pictures of both routed levels |
| `make lane-capture-doc` | `doc/lane_capture.rst` from the lane capture reports, naming the run and commit (`LANE_CAPTURE_RUN`, `LANE_CAPTURE_COMMIT`) |
| `make unit-size` | cells, flops and area by unit and placed cells by origin, from the sign-off runs (*Palawan-PBL specification*, Size) |
| `make check-clock-gates` | the clock gate check of the workload on the RTL; `make signoff` runs it with the other own checks |
| `make idle-power-groups` | the power of the idle window (`POWER_GROUPS_WINDOW=load` for the other) by level and group of cells, on the SAIF of the idle power check in `CHECK_DIR` and the sign-off runs named by `CHECK_STREAM_OUT` and `CHECK_TOP_OUT` |
| `make path-classes` | the worst setup and hold path of each class of path, for the partition alone, the top alone and both levels flat, from the sign-off runs named by `CHECK_STREAM_OUT` and `CHECK_TOP_OUT` (run record *Worst paths by class*) |
| `make proofs` | the mutant proofs and the proofs of release 1.1's detector and register block with the hang at 0 against release 1.0, with Yosys and ABC; `make proofs-cases` runs their bad cases and `make proofs-partition` the two that are still undecided |

The ECOs of releases 1.1 and 1.4 are no longer part of the build. Their
stages stay in the tree and run at the commits that released them: release
1.1's partition ECO (`flow/pbl_stream_hang/`, `flow/pbl_top_hang/`,
`scripts/eco_patch.py`, `scripts/eco_touched.py`) with `make hang-layout` and
`make top-hang-layout` at 88a0ce9, and release 1.4's change on metal alone
(`flow/pbl_stream_14/`, `flow/pbl_top_14/`, `flow/common/metal_eco*.tcl`,
`scripts/lef_pins.py`, `scripts/splice_modules.py`) with `make rel14-flow` at
8dd03f6. Both grades of release 1.5 are laid out anew from their sources.

Every stage writes its database to `build/`, and reruns only when the content
of its inputs changes.

CI runs `make ci`: the function checks of both levels in release 1.0 with
coverage and in release 1.5's 140 MHz grade with mutants, the lock and design
checks of 1.5's 160 MHz grade (its bench and mutants are left to `make
signoff`, as 1.3's were), 1.4's unit cases and proofs, 1.3's
reconstruction unit cases, the partitions of 1.0 and of both 1.5 grades
through placement with their floorplan checks, equivalence and early checks,
the top's early check on 1.0's placement, the own checks on their bad cases
and the mutant proofs. CI's own run of fae3ae7 passed in 1,524 s and that of
8dd03f6 in 2,253 s. A local run of the present list in a clean clone of
893e350 took 3,350 s beside sign-off runs and failed only on a pending row
that has since left `signoff/pending` (`runs/26_release_1_5.rst`). Releases 1.1
to 1.4 are no longer run by CI, since both grades of 1.5 hold their RTL with
the later patches. CI leaves out the layout past global placement, the
sign-off checks on layouts (timing, power, IR, DRC, LVS and the rest),
gate-level simulation, the own checks on the sign-off runs, and the hand-off
views; `make signoff` and the hand-off targets run those.
