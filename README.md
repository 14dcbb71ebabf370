# Pisanite-ROIF

Pisanite-ROIF is the slow-pion region-of-interest finder of one 45-degree concentrator of the pixel vertex detector. It takes four phi-ordered hit streams and a trigger number per event, searches each of four sectors for triplets of inner, middle and outer hits that lie on a circle through the beam spot and a line in r-z, and sends one frame of ROI records per event to the pixel data filter. It is built in IHP SG13G2 for 150 MHz under a long-life set-up: a `roif` top level with four ROI-bank SRAMs and four `sector_engine` partitions of six SRAMs and five test lanes each.

![The whole routed top level of release 1.3.1 from its stream](doc/images/lp_roif_layout.png)

The top level of release 1.3.1 (run R9), drawn from its stream by `make lp-pictures`: partitions outlined in white with their cells in teal, the top's strip cells in violet, SRAM banks in blue, the `clk_core` trunk in yellow and the south edge's pins in green.

Release 1.3 implements release 1.2's function anew with less power at the bench's workload, in release 1.2's outline and pins, so that the chip's floorplan and the neighbours' pins do not change (power plan, `doc/power_plan.rst`). Registers are clocked only when they load a new value, the inner hit banks are read only for a new inner hit, gate copies are grouped by proximity, and the partition's clock tree keeps its insertion delay. Its sources are release 1.2's patched sources with the patches in `lp/`, built by the main flow in a tree of their own (`make lp-route`), so that releases 1.1 and 1.2 still rebuild as released. The analysis of release 1.2's power is record A1, the implementation run R6, the lockstep bench B5 and the sign-off runs W6.

Release 1.4, the 165 MHz grade of release 1.3 (`clk_core` at 6.060 ns, `cfg_clk` at 12.120 ns) in release 1.3's outline and pins, is commit 732f93a (speed plan, `doc/speed_plan.rst`; record REL5: release 1.4). Its RTL stands as plain files in `grade165/rtl`, with a generated diff against release 1.3's sources (`grade165/rtl.diff`), and the main flow builds it in a tree of its own (`make g165-route`). Record T1 times release 1.3 at the grade's clocks, run R7 closes both levels, and run R8 mends the two read-back misses of R7: the partition's timing models get early clock-to-output arcs that take the block's own clock derate, and the top's banks lead their read registers by 1.0 ns. On run R8 the flow reads setup +0.001 ns (partition), +0.064 ns (top) and +0.001 ns flat, hold +0.037, +0.036 and +0.028 ns, skew 0.494 ns, the partition at 61.6% of its outline, and every project check of the grade passes, the read-back included (`make g165-checks`). The sign-off runs at the grade's clocks ended in SIGNOFF PASS at both configurations, at +0.221 ns (partition) and +0.215 ns (top) of setup and 27.70 mW and 130.46 mW at the workload against goals of 32.6 and 151.4 mW (record W8). The function is release 1.3's: the changes that keep every register are proved equal to release 1.3's synthesized netlists, the lanes' new arithmetic by a SAT proof for all values, and the rest by a compare bench that holds every ROI record and AXI response to release 1.3's on the locked bench's twelve runs (`make equiv-g165-kept`, `make formal-g165-lane`, `make g165-compare`). From fresh clones of 732f93a with an empty build and an empty `HOME`, `.ci/run` passed in 29 min 28 s, `make signoff` ended in `make signoff PASS` in 2 h 39 min 15 s, and `signoff run signoff/NAME.toml --release` ended in SIGNOFF PASS at release 1.3's and release 1.4's four configurations, with the lock check applied; releases 1.1, 1.2 and 1.3 rebuilt byte for byte from clones of their own commits (record REL5).

![The whole routed top level of release 1.4.1 from its stream](doc/images/g165_roif_layout.png)

The top level of release 1.4.1 (run R9), drawn from its stream by `make g165-pictures`; the routed partition and top are in `doc/images/g165_sector_engine_routed.png` and `doc/images/g165_roif_routed.png`.

Releases 1.3.1 and 1.4.1 mend three run-control defects of releases 1.3 and 1.4 in both grades: a RUN cut by a `rst_cfg_n` reset ran with no ROI limit, a STOP to a stopped and drained block refused the next configuration write or RUN, and a hit that waited behind a held marker across STOP and RUN took its overlap copy from two configurations (release note, section Releases 1.3.1 and 1.4.1). Release 1.3.1's sources are release 1.3's with `lp/run_control.patch`, and release 1.4.1's are the files in `grade165/rtl`. The run-control bench (`tests/run_control_tb.sv`) holds each case at the block's ports; it fails on releases 1.3 and 1.4 and passes on both mended grades (record B6). Each top was laid out anew on its grade's floorplan and pins (run R9), the partitions are byte for byte those of releases 1.3 and 1.4, and the four configurations of both grades ended in SIGNOFF PASS again, with every project check passing (record W9). Releases 1.0 to 1.2 stay as released, and the release note lists the defects as known in them.

Release 1.2 added a per-frame ROI limit (`ROI_LIMIT`, trailer bit 27, `ROI_DISCARDED`; interface specification, section ROI limit) as a functional ECO on the routed top of release 1.1: the frozen sources stay as released and `make route` rebuilds release 1.1's databases byte for byte, while `eco/` patches a copy of them and changes the routed top by script (ECO plan). Release 1.3 carries that function in its own RTL.

**Status: SIGNOFF PASS at all seven configurations**: release 1.4.1's partition on run R8 and top on run R9, whose top configuration holds the ports, pins, pin order, outline and top layers to release 1.3.1's final top, and release 1.3.1's partition on run R6 and top on run R9, whose top configuration holds the ports, pins, pin order, outline and top layers to release 1.2's final top (record W9); the partition and release 1.1's top on run R5 (record W4); and release 1.2's ECO top on run X1 (record W5). The pending list is empty. Every timing session after routing reads its own corner's extraction: the slow corner with maximum RC, the fast corner with minimum RC (plan, section Corners). **Releases 1.3.1 and 1.4.1 are commit 8e5dde8** (record REL6: releases 1.3.1 and 1.4.1), release 1.4 is commit 732f93a, release 1.3 is commit f62ec27, release 1.2 is commit d19f545, release 1.1 is commit 51ab140 and release 1.0 is commit 3a8eb0e (releases are named by commit and listed in the release note). From fresh clones of f62ec27 with an empty build and an empty `HOME`, `make ci` passed, `make signoff` ended in `make signoff PASS`, and `signoff run signoff/NAME.toml --release` ended in SIGNOFF PASS at all five configurations, with the lock check applied (record REL4: release 1.3); release 1.4's release run is record REL5. From fresh clones of 8e5dde8 in the same way, `.ci/run` passed, `make signoff` ended in `make signoff PASS` and `--release` ended in SIGNOFF PASS at the four configurations of releases 1.3.1 and 1.4.1, and releases 1.1 to 1.4 rebuilt byte for byte from clones of their own commits (record REL6). The figures of release 1.3.1 below come from runs R6 (partition) and R9 (top) and their sign-off runs W6 and W9 unless the run column names another.

## Release 1.3.1 against release 1.2

| Figure | Release 1.2 | Release 1.3.1 | Run |
|---|---|---|---|
| power at the workload, partition | 30.40 mW | 26.77 mW (goal at most 27.3) | W4, W6 |
| power at the workload, top with its partitions | 151.40 mW | 124.20 mW (goal at most 136.2) | W5, W9 |
| setup slow, partition / top / flat | +0.135 / +0.093 / +0.071 ns | +0.098 / +0.093 / +0.088 ns | R5, X1, R6, R9 |
| hold fast, partition / top / flat | +0.047 / +0.052 / +0.052 ns | +0.062 / +0.069 / +0.062 ns | R5, X1, R6, R9 |
| sign-off setup / hold, partition | +0.330 / +0.070 ns | +0.337 / +0.075 ns | W4, W6 |
| sign-off setup / hold, top | +0.225 / +0.065 ns | +0.263 / +0.095 ns | W5, W9 |
| `clk_core` skew across the hierarchy | 0.651 ns | 0.536 ns | X1, R9 |
| static drop in total, default / workload activity | 0.516% / 0.418% (VDD) | 0.762% / 0.311% (VDD) | X1, R9 |
| `cfg_clk` window at the pins, ahead / behind `clk_core` | 0.181 / 0.199 ns | 0.168 / 0.159 ns | X1, R9 |

The static drop rises at the default activity and falls at the workload's. The rise comes from the timer's default estimate of the term that the run-control mend adds to the edge products' operands and gate, which toggles there but not in a run (record D2); both stay far under the 3% in total. The `cfg_clk` window behind `clk_core` is 40 ps narrower: a chip built around release 1.2's window must check its tree against release 1.3.1's (integration notes, section Releases 1.3.1 and 1.4.1).

## Targets of release 1.3.1

| Target | Specification | Measured, release 1.3.1 | Run |
|---|---|---|---|
| clock `clk_core`, slow corner with aging and maximum RC | 6.666 ns | routed setup +0.098 ns (partition), +0.093 ns (top), flat +0.088 ns; sign-off +0.337 ns (partition), +0.263 ns (top) | R6, R9, W9 |
| clock `cfg_clk` | 13.332 ns | within the top's figures | R9 |
| hold, fast corner with minimum RC | no negative slack | +0.062 ns (partition), +0.069 ns (top), flat +0.062 ns; sign-off +0.075 ns (partition), +0.095 ns (top) | R6, R9, W9 |
| power at the bench's workload, sign-off command's count | at least 10% below release 1.2: at most 27.3 mW (partition), 136.2 mW (top with its partitions) | 26.77 mW, 124.20 mW | W6, W9 |
| lane utilization, sustained workload | at least 85% | 86.3% at the bench's seed (17.259 tests per cycle at 5 lanes, 200 events); release 1.3.1's outputs equal release 1.2's in every cycle of the bench's twelve runs, and release 1.2 gave 85.7% to 87.1% at seeds 2 to 6 | W9, R9, B3 |
| lanes per engine | 2 to 7, count nearest 28,000 cells | 5 (29,132 cells) | W6 |
| cells, partition / top | ceiling 56,000 / 36,000 | 29,132 / 24,600 after synthesis | W6, W9 |
| outline and pins | at most 7 mm2, about 2.5 to 1; goal 1,327,000 / 6,905,000 um2; release 1.2's outline, pins and pin order | 1,002.72 x 1,323.00 um (1,326,599 um2) and 4,169.76 x 1,655.64 um (6,903,621 um2), 2.52 to 1; ports, pins, pin order, outline and top layers held to release 1.2's final top (8 of 8) | W9 |
| partition utilization | 62% | 62.8% routed | R6 |
| channels between partitions | at most 40 um | 39.84 um | R6 |
| `clk_core` skew across the hierarchy | at most 0.7 ns over flip-flops and clock gates | 0.536 ns (flip-flops alone 0.330 ns) | R9 |
| clock slew, every clock-tree pin, all corners and modes | at most 0.5 ns | 0.290 ns (partition, slow), 0.339 ns (top, slow) | R6, R9 |
| static IR drop per rail, VDD / VSS | 2.0% partition, 1.0% top, 3% in total | partition 0.440% / 0.383%, top 0.323% / 0.253%, 0.762% / 0.636% in total at the default activity; 0.311% / 0.263% in total at the workload's | R6, R9 |
| trunk on Metal4 and Metal5 at 0.40 / 0.42 um | full compliance, stubs under 10 um aside | full compliance at both levels | R6, R9 |
| router violations, antennas, DRC, LVS | none | 0, 0 at both levels; DRC and LVS pass | R9, W9 |
| final netlist against the RTL, scan held off | equivalent | equivalent at both levels, through the synthesized netlist; the clock gates proved against release 1.2's synthesized RTL | R9, B5 |
| hand-off views read back, each corner's own parasitics | the flow's figures, within the read-back's own tolerance of 5 ps at registers (a project check) | within 1 ps at every corner at both levels | R9 |

The pending list is empty. What stays open is listed with the known limitations in the release note (`doc/release.rst`), among them: the narrower `cfg_clk` window at the pins; the lockstep bench compares in `clk_core` cycles and leaves scan mode out (record B5); and release 1.2's: a record to be discarded waits behind kept records of its frame on their way to the collector, so the bench's `limit_backpressure` fails and is listed (record B4); the phase window of `cfg_clk` that the chip's tree must hold; the flow's setup below the sign-off figure, since it reads a more pessimistic Liberty revision; output-port slack read differently by the flow's timer and the sign-off timer and bounded, not predicted; the direct final-netlist-to-RTL equivalence left inconclusive; seven surviving mutants of release 1.1.

Runs are recorded in `runs/`, whose index page holds the run table.

## Release 1.4.1 against release 1.3.1

| Figure | Release 1.3.1 (150 MHz) | Release 1.4.1 (165 MHz) | Run |
|---|---|---|---|
| `clk_core` / `cfg_clk` period | 6.666 / 13.332 ns | 6.060 / 12.120 ns | |
| power at the workload, partition | 26.77 mW | 27.70 mW (goal at most 32.6) | W6, W8 |
| power at the workload, top with its partitions | 124.20 mW | 130.00 mW (goal at most 151.4) | W9 |
| setup slow, partition / top / flat | +0.098 / +0.093 / +0.088 ns | +0.001 / +0.076 / +0.001 ns | R6, R8, R9 |
| hold fast, partition / top / flat | +0.062 / +0.069 / +0.062 ns | +0.037 / +0.064 / +0.064 ns | R6, R8, R9 |
| sign-off setup / hold, partition | +0.337 / +0.075 ns | +0.221 / +0.068 ns | W6, W8 |
| sign-off setup / hold, top | +0.263 / +0.095 ns | +0.234 / +0.093 ns | W9 |
| test pipeline, outer-bank read to match flag | 6 cycles | 5 cycles | R7 |
| `clk_core` skew across the hierarchy | 0.536 ns | 0.470 ns | R9 |
| static drop in total, default / workload activity | 0.762% / 0.311% (VDD) | 1.151% / 0.449% (VDD) | R9 |
| `cfg_clk` window at the pins, ahead / behind `clk_core` | 0.168 / 0.159 ns | 0.201 / 0.201 ns | R9 |

## Targets of release 1.4.1

The grade's targets are release 1.3's, with its clocks and power goals; every figure comes from runs R8 (partition) and R9 (top) and their sign-off runs W8 and W9 unless the run column names another.

| Target | Specification | Measured, release 1.4.1 | Run |
|---|---|---|---|
| clock `clk_core`, slow corner with aging and maximum RC | 6.060 ns | routed setup +0.001 ns (partition), +0.076 ns (top), flat +0.001 ns; sign-off +0.221 ns (partition), +0.234 ns (top) | R8, R9, W9 |
| clock `cfg_clk` | 12.120 ns | within the top's figures | R9 |
| hold, fast corner with minimum RC | no negative slack | +0.037 ns (partition), +0.064 ns (top), flat +0.064 ns; sign-off +0.068 ns (partition), +0.093 ns (top) | R8, R9, W9 |
| power at the bench's workload at 6.060 ns, sign-off command's count | at most 32.6 mW (partition), 151.4 mW (top with its partitions) | 27.70 mW, 130.00 mW | W8, W9 |
| port budgets | release 1.3's in ns: hit streams 2.7, trigger 3.0, ROI 2.7, AXI4-Lite 6.7 each way | met within the top's and the flat figures | R9 |
| lane utilization, sustained workload | at least 85% | 86.3% at the bench's seed (17.259 tests per cycle at 5 lanes) | W9 |
| lanes per engine | 2 to 7, count nearest 28,000 cells | 5 (28,497 cells) | W8 |
| cells, partition / top | ceiling 56,000 / 36,000 | 28,497 / 20,549 after synthesis | W8, W9 |
| outline and pins | release 1.3's outline, pins and pin order | ports, pins, pin order, outline and top layers held to release 1.3.1's final top (8 of 8) | W9 |
| partition utilization | 62% | 61.6% routed | R7 |
| channels between partitions | at most 40 um | 39.84 um, release 1.3's floorplan | R8 |
| `clk_core` skew across the hierarchy | at most 0.7 ns over flip-flops and clock gates | 0.470 ns (flip-flops alone 0.274 ns) | R9 |
| clock slew, every clock-tree pin, all corners and modes | at most 0.5 ns | 0.222 ns (partition, slow), 0.366 ns (top, slow) | R8, R9 |
| static IR drop per rail, VDD / VSS | 2.0% partition, 1.0% top, 3% in total | partition 0.514% / 0.553%, top 0.637% / 0.578%, 1.151% / 1.132% in total at the default activity; 0.449% / 0.307% in total at the workload's | R8, R9 |
| trunk on Metal4 and Metal5 at 0.40 / 0.42 um | full compliance, stubs under 10 um aside | full compliance at both levels | R8, R9 |
| router violations, antennas, DRC, LVS | none | 0, 0 at both levels; DRC and LVS pass | R9, W9 |
| final netlist against the RTL, scan held off | equivalent | equivalent at both levels, through the synthesized netlist; the changes that keep every register proved against release 1.3's synthesized netlists, the lanes' arithmetic by a SAT proof, the rest by the compare bench | R9, W9 |
| hand-off views read back, each corner's own parasitics | the flow's figures, within the read-back's own tolerance of 5 ps at registers (a project check) | within 1 ps at registers at every corner at both levels; the partition's models within 0.044 ns of its netlist at every port | R8, R9 |

What stays open in release 1.4.1 is listed with its known limitations in the release note (sections Releases 1.3.1 and 1.4.1, and Release 1.4), among them: the flow's setup margin of +0.001 ns in the partition and flat, on the coefficient sums (the sign-off command reads +0.221 ns); `cfg_clk` may lead or lag `clk_core` by at most 0.201 ns at the pins; surviving mutants 7, 95, 98 and 109 answered by reasoning, 28 killed at the partition's ports only, and the kills of 2 and 99 made by the compare bench's checks, which the sign-off command's draw does not run; the compare bench holds records in content and order, not in cycle; the flow's timer reads the SRAM read outputs' slew slower than OpenSTA; the classes of record T1 were not timed again on runs R8 and R9. Every limitation of release 1.3 stands.

## Sign-off

The sign-off command `signoff` judges both levels, the partition first, since the top takes its whole run as the partition's proof, the ECO's top under its own configuration (`signoff/roif_eco.toml`), release 1.3.1's levels under `signoff/sector_engine_lp.toml` and `signoff/roif_lp.toml`, whose goals bound the power at the workload, and release 1.4.1's under `signoff/sector_engine_165.toml` and `signoff/roif_165.toml`. The runs on run R5's layout, on the ECO's run X1, and on releases 1.3.1 and 1.4.1's runs R6, R8 and R9 (`signoff run signoff/NAME.toml --record`) ended as follows:

```text
SIGNOFF PASS sector_engine: 30 passed; not applicable: frozen, levels, faults, record
SIGNOFF PASS roif: 31 passed; not applicable: frozen, faults, record
SIGNOFF PASS roif_eco: 32 passed; not applicable: faults, record
SIGNOFF PASS sector_engine_lp: 30 passed; not applicable: frozen, levels, faults, record
SIGNOFF PASS roif_lp: 32 passed; not applicable: faults, record
SIGNOFF PASS sector_engine_165: 30 passed; not applicable: frozen, levels, faults, record
SIGNOFF PASS roif_165: 32 passed; not applicable: faults, record
```

Their figures stand in `runs/signoff.csv`, and the records W4, W5 and W9 give the excerpts. The ECO's sign-off setup and hold slack are +0.225 and +0.065 ns (record W5), release 1.3.1's top's +0.263 and +0.095 ns (record W9). From an empty build of release 1.3's commit, `make signoff` took 2 hours 44 minutes 17 seconds and ended in `make signoff PASS`, with SIGNOFF PASS at the five configurations and every project check passing on the released levels, on the ECO's top and on release 1.3's levels (record REL4). From an empty build of release 1.4's commit, `make signoff` took 2 hours 39 minutes 15 seconds and ended in `make signoff PASS`, with SIGNOFF PASS at release 1.3's and release 1.4's four configurations and every project check passing on both releases' levels (`make lp-checks`, `make g165-checks`; record REL5). From an empty build of commit 8e5dde8 it took 3 hours 49 minutes 1 second, sharing the machine with other long runs, and ended in `make signoff PASS` at releases 1.3.1 and 1.4.1 (record REL6). The project's own checks, which the command does not make, run under `make signoff` after it, on the released levels, on the ECO's top (`make eco-checks`) and on both grades' levels (`make lp-checks`, which adds the gate equivalence against release 1.2, the lockstep bench and the run-control bench, and `make g165-checks`, which adds the grade's proofs, the compare bench, the engine reset bench and the run-control bench): the flow gate, the routed floorplan check, the trunk report, clock slew at every clock-tree pin, skew and timing flat across the hierarchy, static drop against each level's share at the default and at the workload's activity, TopMetal2 spacing, the clock insertion report, the final-netlist equivalence, the four-state reset simulation, the run-state probe, the scan shift through every chain and the read-back of the hand-off views. Each was seen to fail once on a bad input (records C1, C2, B3, D1, L1, H1, H2 and H3). CI also compares the kit's technology LEF with the platform's copy that the layout reads (run L1). The drop check takes each supply pin shape as an ideal source along its whole strap, so it can't see a strap missing under its pin; record C1 gives the weakness and its size.

From release 1.4 on, `make signoff` runs the sign-off command at both grades' four configurations and the project checks on their levels, which keeps it within four hours; releases 1.1 and 1.2, which release 1.3 carries forward, are still built as its inputs, signed off by `make signoff-older`, and rebuilt byte for byte from clones of their release commits in a release run. The 165 MHz grade's configurations, `signoff/sector_engine_165.toml` and `signoff/roif_165.toml`, include the grade's locked limits with its clocks and power goals, and the top's `[frozen]` table against the 150 MHz grade's final top. The locked limits of a metal-only change to that grade (`signoff/sector_engine_metal.limits.toml`, `signoff/roif_metal.limits.toml`) stand beside them; no configuration includes them, since releases 1.3.1 and 1.4.1 were laid out anew.

The final netlist of each level is proved equal to its synthesized netlist with registers paired by name (`make equiv-final`), and CI proves each synthesized netlist equal to the RTL (`make equiv-LEVEL`), which together prove the final netlist equal to the RTL. A direct comparison of the partition's final netlist with the RTL stayed inconclusive after 1,800 s (run R3, and the Tools notes in `tools/`, section Final-netlist equivalence).

## Layout of the repository

| Folder or file | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `roif_pkg.sv` holds the sizes |
| `model/` | reference model, a SystemVerilog package that the testbench calls |
| `tb/` | self-checking testbench; every run builds its own stimulus, so there are no input files |
| `tests/` | the project's own benches beside the locked testbench: the run-control bench, the lockstep and compare benches with their checks, the engine reset bench, the run-state probe, the SRAM monitor and the lane proof |
| `design.json`, `designs/` | design descriptions that the sign-off command reads, of the top and of the partition |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | long-life set-up and the layout stages, OpenROAD Tcl; `flow/settings/` holds each level's settings |
| `scripts/` | the project's own checks, the scan-shift and reset simulations, and the clock insertion report |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface, integration notes, design review, layout pictures; generated hand-off pages in `doc/handoff` |
| `runs/` | run table and records, and the sign-off figures (`runs/signoff.csv`) |
| `eco/` | release 1.2's ROI limit as a functional ECO: the RTL and bench patches to the frozen sources, the patch generator and the ECO stage, with its make rules |
| `lp/` | release 1.3's lower-power implementation: the RTL and flow patches, its settings, the make rules of its tree, its power analysis and its lockstep bench |
| `tools/` | the synthesis script and the tool commands; its README gives the tools, their versions and which step each runs |
| `.ci/run` | the CI entry, which installs the distribution packages and runs `make ci` |

## Building

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the stock OpenROAD flow's platform files in `$FLOW_HOME`, the tools named in the Tools notes in `tools/`, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository.

| Command | Does |
|---|---|
| `make synth` | long-life set-up and synthesis of both levels |
| `make equiv-sector_engine`, `make equiv-roif` | equivalence of each synthesized netlist with the RTL |
| `make place` | floorplan, scan, pins, grid and placement of both levels |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make check-lef` | holds the kit's technology LEF and the flow platform's copy to the same rules on the trunk's and the grids' layers |
| `make bench` | release 1.1's lock, design, bench, coverage and mutants under `signoff/roif.toml`, outside CI |
| `make early` | early sign-off of both placed levels |
| `make route` | clock tree, routing, repair, fill and GDS of both levels, with the partition's views |
| `make views` | the routed partition's abstract, timing views and clock arrivals, which the top reads |
| `make gate` | the flow's own timing reports of both levels, held to the pending list |
| `make check-routed` | holds the routed levels to the floorplan targets |
| `make equiv-final` | equivalence of each level's final netlist with its synthesized netlist |
| `make probe` | the bench's RUN placements under a probe of the `clk_core` run state (failed on the RTL before the F1 fix, passes since, run B3) |
| `make layout-checks` | the project's layout checks (trunk, clock slew, skew, flat timing, drop, TopMetal2) |
| `make workload-activity` | the testbench's workload run on both final netlists, which writes the activity for the drop |
| `make check-ir-workload` | the static drop check at that activity, beside the default activity of `make layout-checks` |
| `make power-units-sector_engine`, `make power-units-roif` | a level's own power at the default activity by group, unit, kind and cell, and each cell's power and place, which `scripts/power_compare.py` compares between two layouts; an analysis, not a check (record D2) |
| `make clock-insertion` | clock insertion delay from the clock pins and the window for the phase of `cfg_clk`, flat at the slow and fast corners |
| `make reset-x` | four-state reset simulation of the RTL |
| `make scan-shift` | scan shift through every chain of both levels |
| `make pictures` | the layout pictures in `doc/images/` |
| `make handoff` | hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff`, listed in the integration notes |
| `make readback` | reads the hand-off views back in fresh timing sessions and holds them to the final databases and the flow's figures |
| `make handoff-docs` | copies the generated pin order, trunk report and long-life set-up pages into `doc/handoff` |
| `make signoff` | the sign-off command at release 1.3's and release 1.4's four configurations, then every project check on their levels (`make lp-checks`, `make g165-checks`) |
| `make signoff-older` | the sign-off command at releases 1.1 and 1.2 (`sector_engine`, `roif`, `roif_eco`) and every project check on their levels, the placed floorplan check included |
| `make eco` | release 1.2: the patched sources under `build/eco/src`, their synthesis, the ECO stage on release 1.1's routed top, and the main flow's trunk and final stages on its result |
| `make equiv-eco`, `make gate-eco` | equivalence of the ECO's final netlist with the synthesized patched RTL; the ECO's timing reports held to the pending list |
| `make handoff-eco`, `make eco-checks` | release 1.2's hand-off views in `build/handoff_eco`; every project check on the ECO's top |
| `make eco-frozen`, `make eco-pictures` | the ECO configuration's `[frozen]` table; the ECO's pictures in `doc/images/` |
| `make lp-route`, `make lp-checks`, `make lp-handoff` | release 1.3.1: both levels built in `build/lp/tree` from the patched sources, every project check on them with the lockstep bench, the run-control bench and the gate equivalence, and their hand-off views |
| `make equiv-lp-gating`, `make lp-lockstep` | release 1.3's clock gates proved against release 1.2's synthesized RTL; release 1.2's RTL beside release 1.3's on the locked bench's runs |
| `make power-analysis-1.2`, `make power-analysis-1.3` | power at the workload by group, from the final databases and the workload's dump |
| `make g165-route`, `make g165-checks`, `make g165-handoff` | release 1.4.1: both levels built in `build/g165/tree` from `grade165/`, every project check on them with the grade's proofs, the compare bench and the run-control bench, and their hand-off views |
| `make run-control`, `make lp-run-control`, `make g165-run-control` | the run-control bench on a given copy of the RTL (`RUN_CONTROL_RTL`), on release 1.3.1's sources at 6.666 ns, and on release 1.4.1's at 6.060 ns |
| `make g165-classes`, `make g165-final-classes`, `make g165-judge` | endpoints by class at the grade's clocks: release 1.3's final levels (record T1), release 1.4's, and a trial database before routing |
| `make equiv-g165-kept`, `make formal-g165-lane`, `make g165-compare` | release 1.4's changes that keep every register against release 1.3's synthesized netlists; its lanes' arithmetic against release 1.3's for all values; its records against release 1.3's on the locked bench's runs |
| `make g165-rtl-diff`, `make g165-frozen` | the generated diff of release 1.4's RTL against release 1.3's; the `[frozen]` table of `signoff/roif_165.toml` |
| `make g165-ci-checks`, `make g165-bench` | in CI, release 1.4.1's placed floorplan and scan check, four-state reset, scan shift and run-state probe; the sign-off command's lock, design, bench, coverage and mutants at both of its configurations, as six runs four at a time (record C3) |
| `make ci` | everything that CI runs; this is the test command. It takes the levels of releases 1.1, 1.3.1 and 1.4.1 through routing with their flow gate, early sign-off and equivalence, and release 1.2's ECO top, runs the run-control bench on both grades, lock, design and bench at the other configurations, and release 1.4.1's checks above; release 1.4.1's groups run beside the layouts from the start. From an empty build it took 34 min 26 s at commit 773b232, sharing the machine with a `make signoff` (record C3). Release 1.3.1's coverage and mutants run only in `make signoff`, since CI holds those of the product's grade, release 1.4.1, within its time and memory |

`build/` is local output. Each stage saves its database, and a stage is redone only when the content of its inputs changes.
