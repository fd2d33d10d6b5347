# Palawan-PBL

Palawan-PBL is a four-stream pulse blanker with iterative ICI reconstruction
for the uplink of a 5 GHz TDD backhaul hub. Each of four 20 MHz OFDM carriers
arrives on its own DDR lane, is searched for radar and impulsive pulses,
soft-blanked, and rebuilt by three rounds of ICI reconstruction through a
64-point FFT/IFFT engine. The block returns the cleaned spectrum with a
decision and a reliability for every subcarrier, and the blanked samples.

It is built in IHP SG13G2 at 140 MHz as four hardened `pbl_stream`
partitions, each with three SRAM macros, under the top level `pbl_top`.

![Routed pbl_stream partition](doc/images/pbl_stream_route_small.png)

## Status

Signed off at commit 90d3c26: `make signoff` in a clean clone of that commit
built both levels to GDS, the sign-off command gave SIGNOFF PASS at both, and
every one of the project's own checks passed. `signoff/pending` is empty.

![Routed top level](doc/images/pbl_top_route_small.png)

The RTL is frozen, and with it both outlines. Later RTL changes need a reason
from a report, a review or a failing test. The derivation is in the
specification (Floorplan, Frozen outlines).

| Outline | Size | Derivation |
|---|---|---|
| Partition core | 1,177.44 x 1,413.72 um | 622,323 um² of cells (flops at their scan twins' area) and 243,022 um² of macros at 52%, 1.2:1 |
| Partition | 1,197.60 x 1,436.40 um | core with margins of 21 sites and 3 rows |
| Die | 2,605.44 x 3,908.52 um (1.5:1) | two partitions, a 29.76 um channel, 60 um and 80 um strips and 20.16 um margins wide; 1.5 times that tall; 26.46 um between the rows |

The figures below come from that run (run record
`runs/08_signoff_one_commit.rst`, and `runs/signoff.csv`). The commits after
90d3c26 change documents, the run record and one make prerequisite that
CI's early check needs, and no input of either layout.

- Closed: the sign-off command at both levels, the testbench, coverage and
  mutants at both levels, flat timing in both modes, core_clk insertion and
  skew, the lane window and spread, latency and throughput, idle power, the
  scan shift of all 22 chains, the four-state reset check and the TopMetal2
  spacing.
- The tools that the project needs are listed under Building; details of the
  synthesis, layout, simulation and equivalence tools are in `tools/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 7.142 ns (140 MHz) | partition setup +0.927 ns slow, hold +0.100 ns fast; top setup +0.284 ns, hold +0.149 ns, both modes, extracted, 5% OCV | both levels' sign-off runs |
| Flat timing over both levels | no negative slack | func: setup +0.327 ns slow, hold +0.100 ns fast; shift: setup +1.967 ns slow, hold +0.100 ns fast | `make checks` |
| core_clk insertion, flat | at most 5.1 ns | 3.906 ns slow, 1.776 ns fast | same |
| core_clk skew, flat | at most 0.7 ns | 0.333 ns slow, 0.189 ns fast over 28,046 sinks | same |
| Lane capture window | met at both corners | setup at least 1.073 ns, hold at least 1.412 ns | `make top-lane-capture` |
| Clock minus data spread per lane | at most 0.3 ns | 0.107 ns slow, 0.045 ns fast | same |
| Latency, last sample to first cleaned subcarrier | at most 1,200 cycles | 1,104 cycles | testbench `latency` run |
| Throughput, symbol period | at most 560 cycles | 556 cycles | testbench `workload` run |
| Idle standard-cell power | at most 15% of full load | 13.41% (31.1 mW idle against 231.7 mW under load, typical corner) | `make check-idle-power` |
| Static IR drop | 2% in a partition, 1% at the top | partition 0.054%, top 0.147% (ideal supplies at every TopMetal1 pin of the partition and every TopMetal2 pin of the top) | both levels' sign-off runs |
| Stream port delays | 3.2 ns in, 3.6 ns out | met at the top with these budgets | top sign-off run |
| Cells, synthesis | 34,000 per partition, 20,000 top (plan 17,000 and 10,000) | 30,809 per partition, 15,710 top; 133,543 logic cells and 167,544 placed cells over both levels | both levels' sign-off runs |
| Power | none | partition 40.6 mW, top 194.6 mW with four partitions, workload at typical | both levels' sign-off runs |
| DRC, LVS | clean | 0 markers and LVS clean at both levels | both levels' sign-off runs |

## Open items

Nothing is listed in `signoff/pending`. Beyond the limits:

- Partition cells are 30,809 against the planned 17,000 (under the 34,000
  cap), and 167,544 cells are placed over both levels.
- Six partition mutants and four top mutants survive the testbench, after
  the `scan` run caught the top's scan-mode survivor. Three of the
  partition's and one of the top's are proved to change no output
  (`make proofs`). Four more change only a clock gate's enable. The clock
  gate check on the RTL (`make check-clock-gates`) catches two of them, which
  hold the reconstruction clock open in the idle part of a frame, and finds
  the enable of the other two unchanged in every cycle of the workload,
  which is not a proof. The last two, the reset of the equalizer's valid
  pipeline and a channel memory read enable, are not proved
  (`runs/09_mutant_survivors.rst`). The scores pass their bars, and they do
  not count the clock gate check.
- The static IR drop is taken with ideal supplies at every TopMetal2 pin of
  the top; the chip's own grid adds its drop on top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells and macros only inside the `pbl_sram_*`, `pbl_clk_*`, `pbl_sync` and `pbl_rst_sync` wrappers |
| `tb/` | the bit-exact stream model and the self-checking top-level testbench; `tb/unit/` holds the unit testbenches |
| `constraints/` | SDC of both levels, func and shift modes |
| `flow/` | the layout stages of both levels, with the floorplan, grid and clock tree designed in them, and the hand-off views |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `scripts/` | the project's own checks: floorplan and scan targets, TopMetal2 spacing, lane capture, flat timing, idle power, scan shift, the read-back of the hand-off SDC and views; the lane capture document, the size tables and the report of worst paths by class |
| `doc/` | specification, interfaces, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `proofs/` | equivalence proofs of mutants that the testbench cannot catch, with their patches |
| `tests/cases/` | inputs written for the checks, bad cases among them |

## Building

The tools the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Yosys with ABC, with the
IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command run by CI (`.ci/run`): function checks of both levels, the partition's flow through placement with its floorplan check and equivalence, the early constraint checks of both levels, the own checks on their bad cases, and the mutant proofs with theirs |
| `make stream-layout` | the partition to GDS, with its abstract and timing views at three corners |
| `make top-flow` | the top level, once the partition's views exist |
| `make handoff` | every view that chip integration takes, of both levels, in `build/handoff/` (see *Integration notes*) |
| `make handoff-readback` | the top's worst slack from the hand-off views alone, beside a sign-off run of the top |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make doc-images` | the README's pictures of both routed levels |
| `make path-classes` | the worst setup and hold path of each class of path, for the partition alone, the top alone and both levels flat, from the sign-off runs named by `CHECK_STREAM_OUT` and `CHECK_TOP_OUT` (run record *Worst paths by class*) |
| `make proofs` | the mutant proofs with Yosys and ABC; `make proofs-cases` runs their bad cases and `make proofs-partition` the two that are still undecided |

Every stage writes its database to `build/`, and reruns only when the content
of its inputs changes.
