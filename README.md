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

Not signed off. Both levels reach GDS. The partition's whole sign-off run
passes every layout, timing, deck, equivalence, power and IR check; its RTL
comparison still fails, while the equivalence checker proves the routed
netlist equal to the RTL. The top's whole sign-off run on its final
layout passes slack (setup +0.252 ns, hold +0.153 ns), electrical, routing,
antenna, power (32.1 mW) and IR (0.11%), and fails on configuration items
(crossing list, scan-out constraints, the lane capture flops' clock offset),
DRC markers inside a kit SRAM in the merged GDS, and LVS and levels, which
wait on a passing partition run of the same GDS. Each miss stands in `signoff/pending` with its figure.

- Closed: the testbench and mutants at both levels, coverage, the partition's
  layout and timing, flat timing, core_clk insertion and skew, the lane
  window and spread, latency and throughput, idle power (as an estimate).

- RTL freeze has not been declared. The outlines below are the current
  ones: partition 1,197.6 x 1,436.4 um at 52% starting utilization (1.2:1),
  die 2,597.8 x 3,897.2 um (1.5:1) with 29.8 um and 26.5 um channels.
- Figures come from commit 68b8338 (partition sign-off run, testbench) and
  the top's flow of commit 33c933d (top layout and its whole sign-off run,
  flat timing, lane capture). The top's run merged partition views built
  before the sample memory's address change of commit 09a307c, so the two
  levels' figures are not yet from one build.
- The tools that the project needs are listed under Building; details of the
  synthesis, layout, simulation and equivalence tools are in `tools/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 7.142 ns (140 MHz) | partition setup +0.799 ns slow, hold +0.101 ns fast, extracted, 5% OCV | partition sign-off run |
| Flat timing over both levels | no negative slack | setup +0.253 ns slow, hold +0.107 ns fast | `make checks` on the sign-off parasitics (`runs/05_top_route.rst`) |
| core_clk insertion, flat | at most 5.1 ns | 3.657 ns slow, 1.654 ns fast | same |
| core_clk skew, flat | at most 0.7 ns | 0.292 ns slow, 0.138 ns fast | same |
| Lane capture window | met at both corners | setup at least 1.076 ns, hold at least 1.412 ns | `make top-lane-capture` |
| Clock minus data spread per lane | at most 0.3 ns | 0.108 ns slow, 0.045 ns fast | same |
| Latency, last sample to first cleaned subcarrier | at most 1,200 cycles | 1,104 cycles | testbench `latency` run |
| Throughput, symbol period | at most 560 cycles | 556 cycles | testbench `workload` run |
| Idle standard-cell power | at most 15% of full load | 13.3% (estimate: partition and top from different builds) | `make check-idle-power` |
| Static IR drop | 2% in a partition, 1% at the top | partition 0.05%, top 0.11% | both levels' sign-off runs |
| Stream port delays | 3.2 ns in, 3.6 ns out | met: top slack +0.252 ns setup, +0.153 ns hold with these budgets | top sign-off run |
| Cells, synthesis | 34,000 per partition, 20,000 top (plan 17,000 and 10,000) | 30,928 per partition, 15,725 top | partition sign-off run, top synthesis |
| DRC, LVS | clean | partition 0 markers, LVS clean; top router 0 violations | partition sign-off run |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells and macros only inside the `pbl_sram_*`, `pbl_clk_*`, `pbl_sync` and `pbl_rst_sync` wrappers |
| `tb/` | the bit-exact stream model and the self-checking top-level testbench; `tb/unit/` holds the unit testbenches |
| `constraints/` | SDC of both levels, func and shift modes |
| `flow/` | the layout stages of both levels, with the floorplan, grid and clock tree designed in them |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `scripts/` | the project's own checks: floorplan and scan targets, TopMetal2 spacing, lane capture, flat timing, idle power, scan shift |
| `doc/` | specification, interfaces, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs written for the checks, bad cases among them |

## Building

The tools the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, KLayout and Verilator, with the IHP SG13G2 PDK
in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command run by CI (`.ci/run`): function checks of both levels, the partition's flow through placement with its floorplan check and equivalence, the early constraint checks of both levels, and the own checks on their bad cases |
| `make handoff` | the partition to GDS, abstract and timing views at three corners |
| `make top-flow` | the top level, once the partition's views exist |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

Every stage writes its database to `build/`, and reruns only when the content
of its inputs changes.
