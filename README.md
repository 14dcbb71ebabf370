# Pisanite-ROIF

Pisanite-ROIF is the slow-pion region-of-interest finder of one 45-degree concentrator of the pixel vertex detector. It takes four phi-ordered hit streams and a trigger number per event, searches each of four sectors for triplets of inner, middle and outer hits that lie on a circle through the beam spot and a line in r-z, and sends one frame of ROI records per event to the pixel data filter. It is built in IHP SG13G2 for 150 MHz under a long-life set-up: a `roif` top level with four ROI-bank SRAMs and four `sector_engine` partitions of six SRAMs and five test lanes each.

![Routed top level: four partitions above the south strip](doc/images/roif_routed.png)

**Status: SIGNOFF PASS at both levels** (record W1: whole sign-off runs). Both levels are synthesized, placed, routed and finished to GDS from committed files (run R3), and the RTL is frozen at commit d30bad4 (record F1: RTL freeze). One project target stays open, the trunk's width at two router tapers in the partition, and stands in `signoff/pending` and in the table below.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock `clk_core`, slow corner with aging | 6.666 ns | routed setup +0.230 ns (partition), +0.102 ns (top), flat +0.080 ns | R3 |
| clock `cfg_clk` | 13.332 ns | within the top's figures | R3 |
| hold, fast corner | no negative slack | +0.046 ns (partition), +0.072 ns (top), flat +0.037 ns | R3 |
| lane utilization, sustained workload | at least 85% | 86.3% (17.259 tests per cycle at 5 lanes, 200 events) | B2 |
| lanes per engine | 2 to 7, count nearest 28,000 cells | 5 (29,261 cells) | S1, S2 |
| cells, partition / top | ceiling 56,000 / 36,000 | 29,261 / 23,356 after synthesis | S2 |
| outline | at most 7 mm2, about 2.5 to 1 | 4,169.76 x 1,655.64 um, 6.904 mm2, 2.52 to 1 | P2, F1 |
| partition utilization | 62% | 62.5% routed | R3 |
| channels between partitions | at most 40 um | 39.84 um | R3 |
| `clk_core` skew across the hierarchy | at most 0.7 ns over flip-flops and clock gates | 0.550 ns (flip-flops alone 0.350 ns) | R3 |
| clock slew, every clock-tree pin, all corners and modes | at most 0.5 ns | 0.243 ns (partition, slow), 0.329 ns (top, slow) | R3 |
| static IR drop per rail, VDD / VSS | 2.0% partition, 1.0% top, 3% in total | partition 0.285% / 0.312%, top 0.261% / 0.197%, 0.546% / 0.509% in total at the default activity; 0.393% / 0.345% in total at the workload's | R3, D1 |
| trunk on Metal4 and Metal5 at 0.40 / 0.42 um | full compliance, stubs under 10 um aside | top complies; partition has a 0.20 um and a 0.07 um piece at 0.20 um width | R3 |
| router violations, antennas | none | 0, 0 at both levels | R3 |
| final netlist against the RTL, scan held off | equivalent | equivalent at both levels, through the synthesized netlist | R3 |

Runs are recorded in `runs/`, whose index page holds the run table.

## Sign-off

The sign-off command `signoff` judges both levels, the partition first, since the top takes its whole run as the partition's proof. The runs of the frozen RTL on run R3's layout (`signoff run signoff/LEVEL.toml --record`) ended as follows:

```text
SIGNOFF PASS sector_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
SIGNOFF PASS roif: 30 passed; not applicable: frozen, rebuilt, faults, record
```

Their figures stand in `runs/signoff.csv`, and the record W1 gives the excerpts. The project's own checks, which the command does not make, run under `make signoff` after it: the flow gate, the routed floorplan check, the trunk report, clock slew at every clock-tree pin, skew and timing flat across the hierarchy, static drop against each level's share, TopMetal2 spacing, the final-netlist equivalence, the four-state reset simulation and the scan shift through every chain. Each was seen to fail once on a bad input (record C1: the project's checks on bad inputs). Since run W1, `make signoff` also runs the drop check at the activity of the testbench's workload on the final netlists (run D1) and the clock insertion report (run I1), and CI compares the kit's technology LEF with the platform's copy that the layout reads (run L1). The drop check takes each supply pin shape as an ideal source along its whole strap, so it can't see a strap missing under its pin; record C1 gives the weakness and its size. The trunk report fails on the partition's two router tapers (signoff/pending), so `make signoff` ends in FAIL on `layout-checks` while every other check passes.

The final netlist of each level is proved equal to its synthesized netlist with registers paired by name (`make equiv-final`), and CI proves each synthesized netlist equal to the RTL (`make equiv-LEVEL`), which together prove the final netlist equal to the RTL. A direct comparison of the partition's final netlist with the RTL stayed inconclusive after 1,800 s (run R3, and the Tools notes in `tools/`, section Final-netlist equivalence).

## Layout of the repository

| Folder or file | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `roif_pkg.sv` holds the sizes |
| `model/` | reference model, a SystemVerilog package that the testbench calls |
| `tb/` | self-checking testbench; every run builds its own stimulus, so there are no input files |
| `design.json`, `designs/` | design descriptions that the sign-off command reads, of the top and of the partition |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | long-life set-up and the layout stages, OpenROAD Tcl; `flow/settings/` holds each level's settings |
| `scripts/` | the project's own checks, the scan-shift and reset simulations, and the clock insertion report |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface, integration notes, design review, layout pictures; generated hand-off pages in `doc/handoff` |
| `runs/` | run table and records, and the sign-off figures (`runs/signoff.csv`) |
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
| `make bench` | lock, design, bench, coverage and mutants under the sign-off command |
| `make early` | early sign-off of both placed levels |
| `make route` | clock tree, routing, repair, fill and GDS of both levels, with the partition's views |
| `make views` | the routed partition's abstract, timing views and clock arrivals, which the top reads |
| `make gate` | the flow's own timing reports of both levels, held to the pending list |
| `make check-routed` | holds the routed levels to the floorplan targets |
| `make equiv-final` | equivalence of each level's final netlist with its synthesized netlist |
| `make probe` | the bench's RUN placements under a probe of the clk_core run state (fails on the present RTL, run B3) |
| `make layout-checks` | the project's layout checks (trunk, clock slew, skew, flat timing, drop, TopMetal2) |
| `make workload-activity` | the testbench's workload run on both final netlists, which writes the activity for the drop |
| `make check-ir-workload` | the static drop check at that activity, beside the default activity of `make layout-checks` |
| `make clock-insertion` | clock insertion delay from the clock pins and the window for the phase of `cfg_clk`, flat at the slow and fast corners |
| `make reset-x` | four-state reset simulation of the RTL |
| `make scan-shift` | scan shift through every chain of both levels |
| `make pictures` | the layout pictures in `doc/images/` |
| `make handoff` | hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff`, listed in the integration notes |
| `make readback` | reads the hand-off views back in fresh timing sessions and holds them to the final databases and the flow's figures |
| `make handoff-docs` | copies the generated pin order, trunk report and long-life set-up pages into `doc/handoff` |
| `make signoff` | the sign-off command at both levels, then every project check |
| `make ci` | everything that CI runs; this is the test command |

`build/` is local output. Each stage saves its database, and a stage is redone only when the content of its inputs changes.
