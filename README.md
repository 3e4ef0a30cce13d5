# Bobwhite-MCR

Bobwhite-MCR is the multicast cell replicator of a chassis fabric interface chip. It takes 128-byte cells from the packet processor, stores each cell once in every slice that serves one of its destination cards, and sends one copy to each card over that slice's fabric transmit port, as credits allow. In the other direction it checks cells from the fabric, looks up their port bitmap and hands them to the traffic manager. It is built in ASAP7 at a 1.0 GHz core clock as a top level, `mcr_top`, and one slice partition, `mcr_slice`, placed four times (slices 2 and 3 on the switched supply `VDD_SW`), with 44 SRAM macros.

![Routed slice (R28): the nine SRAMs in a row with the lane channels between them, the bands north and south](runs/img/r28_slice_routed.png)

![Routed top (R42, run Z): the four slices in a row (cyan) over the south strip, its SRAMs (navy), cells and clock wires (orange)](runs/img/r42_top_map_z.png)

**Status: first full pass complete, not signed off.** RTL is frozen at commit aa68c13 (section below). The slice routes with no violations, and its whole sign-off run passes 20 checks, DRC, LVS and routing among them, and leaves IR, slack, one clock pin's slew and slew on 407 pins open (R28). A first trial of a post-route ECO on that slice, not yet a flow stage, brings setup to -30.2 ps on 12 endpoints, hold to +3.8 ps and the slew misses to 6, with clean routes (R32). The top was laid out again on the clean slice, and its router keeps 407 violations after seven iterations, all in the south strip (R30). Its whole sign-off run, DRC included, finished for the first time (R31): 22 checks pass once five stale pending rows are removed, IR among them (VDD 1.54%, VDD_SW 1.74%, VSS 1.38%, with each slice's own 38.95 mW), and slack, clocks, electrical, routing (411 markers), LVS (91 shorts), DRC (60 markers), levels and mutants are open. Every open item stands in `signoff/pending` with its figure and cause.

Since then: the slice on the outline that the locked limits give as the goal, with its M5 straps at half pitch for IR, kept 361 router violations in one lane channel and fell to -377.5 ps of routed setup, and its ECO stage stopped (R33); with the pitch back at 5.4 um it routes to one violation but reads -566.6 ps on its extracted routes, mostly clock skew inside the slice and long wires, and the ECO stage stops the same way (R37), so R28 stays the slice of record. Trials of the top's clock stage and south strip to global routing (R34, R35, on early slice views) found why the top's registers are clocked about 500 ps after the pin and its SRAMs up to 822.8 ps, fixed the SRAM and far-register feeds (hold after repair from -115.0 to +7.7 ps) and moved each table's SRAMs beside the logic that reads them and off the strip's buses, which cut the global router's overflow from 10,106 to 1,279; no layout of either level was routed on the new flow. The top draw's mutant score reaches 26 of 30 (R36).

Latest runs (R42): both levels were rebuilt from a clean checkout. The slice flow now runs its ECO stage twice (stage 12b): run Q reads setup -74.7 ps on 106 endpoints, hold -1.6 ps on one input, 32 slew pins and IR 1.03% (VDD) at its whole sign-off, SIGNOFF OPEN with 24 checks passed; its port registers, which passed on R41's run P, now sit up to 53.8 ps from their mean, because the second round split a register-tree net again (R42, 20ced37). The top has a post-route ECO stage (stage 10b: clock and signal nets split by location, slew, setup and hold repair, legalisation of new cells alone, a full reroute on the guides). Run Z routes with no violation, and its whole sign-off passes 23 checks, DRC, LVS, routing, IR and the clock slew among them; it reads setup -14.2 ps on 3 endpoints, output -34.9 ps on `scan_out[0]`, hold -18.9 ps at FF on 172, 42 slew pins and port registers up to 110.4 ps from their mean (R42). Its only failure is the stale pending row of the router violation that Z no longer has, removed after the run. Flat timing of both levels passes every boundary class (R31: -622.6 ps); it misses only inside the slices (-74.3 ps) and on the top's hold (-18.9 ps). Flat insertion is 747.3 ps and skew 203.8 ps (R31: 954.6 and 483.4): the slices' own latest registers are already at 738.0 ps. Earlier: R41, the slice views with their wires and the ECO's clock split.

## Targets and results

Each figure below names the run record in `runs/` that made it. Timing figures are at SS (0.63 V, 100 C) with 5% derates. Figures before detailed routing use estimated parasitics, and the SRAMs have a typical view only, so the figures that rest on them are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 1.0 GHz | WNS -74.7 ps at SS on 106 of 10,552 endpoints on the goal outline, routed clean, after two ECO rounds (R42, run Q); -107.1 ps after one (R41) | R42, 20ced37 |
| Core clock, top | 1.0 GHz | WNS -14.2 ps at SS on 3 of 22,700 endpoints (an egress clock gate enable), output setup -34.9 ps on `scan_out[0]`, after the post-route ECO stage (R42, run Z); flat: -74.3 ps, all inside the slices, every boundary class met (R42) | R42, 3b35ad4 |
| Cell write rate, worst slice | 2.0 cycles per cell | 2.00 | bench `workload`, c3e2e79 |
| Copy rate, worst slice | 2.0 cycles per copy | 2.00 | bench `workload`, c3e2e79 |
| First beat in to first copy out | 16 cycles at most | 13 | bench `latency`, c3e2e79 |
| Slice cells (estimate) | about 27,000 | 27,088 without buffers and ties (`QUEUE_DEPTH` 15) | R01, 89df71c |
| Top cells (estimate) | about 18,000 | 32,229 synthesized | R05, 39a5cc1 |
| Slice utilization | 54% at RTL freeze | 56.3% routed on the 54% outline after two ECO rounds (R42, run Q), 0.3 points outside the 2-point band; 53.8% placed, 56.6% routed on R28's outline | R42, R26, R31 |
| SLVT share | 32% of cells at most | 11.8% (slice), 2.5% (top), 8.6% over the chip, routed (runs Q and Z) | R42 |
| Static IR drop, top share | 2.0% | VDD_SW 1.82%, VDD 1.41%, VSS 1.33% on the routed top of run Z (R42); R30: 1.74%, 1.54%, 1.38% (R31) | R42, 3b35ad4 |
| Static IR drop, slice share | 0.4% | VDD 1.03%, VSS 0.98% on the goal outline (R42, run Q); VDD 0.82%, VSS 0.70% on R28's outline | R42, 20ced37; R28, f49ad7f |
| Insertion delay | 600 ps at most | 747.3 ps from the `clk` pin, flat with extracted parasitics; the slice clock pins arrive 328.2 to 354.1 ps after the pin and the slices' registers up to 738.0 ps (R42, runs Z and Q) | R42 |
| Clock skew | 100 ps at most | 203.8 ps, 255.3 ps with OCV, flat; 103.1 ps inside each slice (R42) | R42 |
| Hold at FF | met | slice -0.03 ps on one input endpoint after two ECO rounds (R42, run Q); top -18.9 ps on 172 endpoints (egress slot scan inputs) after its ECO stage (R42, run Z) | R42 |
| Line and branch coverage | 90% | 99.0% and 99.0% (top), slice passes | R08, c3e2e79 |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 26 of 30, 13 of 20; the seven control survivors argued unreachable | R36, bd40bad |
| Mutants caught, slice draw | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | R08, c3e2e79 |

What is open is listed in `signoff/pending`, one row a check, with its figure and cause. The largest items are the clock insertion and skew (747.3 ps and 203.8 ps flat on runs Z and Q): the slice clock pins arrive at 328 to 354 ps and each slice's own tree takes about 280 ps to its first registers and spreads them over 103 ps, so the trunk and the slice tree need the stage derivation that the plan asks for; the top's port registers (up to 110.4 ps from their mean); the slice's setup (-74.7 ps), which each ECO round meets on estimates and loses in part on its new routes; the slice's IR drop (1.03%, not worked on); the slice's port registers after the second ECO round (53.8 ps against 50); and the top's hold at FF (-18.9 ps) and 42 slew pins after its ECO stage (R42).

## RTL freeze

The RTL is frozen at commit aa68c13, the last commit that changed `rtl/`. No RTL change was made in the first full pass. The one that its results call for, a register on `frx_valid` ahead of the receive clock gate to close the clock-gating miss (R13, R14), adds a cycle of receive latency and is open, with its reason in R13. Coverage at the top over all bench runs is 99.0% of lines (R11) and 99.0% of branches (R08, bench of c3e2e79), and it is part of CI. Later RTL changes need a reason from a report, a review or a failing test. The slice's synthesis now maps the queue arrays to flops before the generic passes, so that the flops keep the RTL's register names (R19); this changes no RTL.

The slice's utilization, over the core less the macros, is 53.8% after placement and 56.6% on the clean routes of R28 (`make utilization`, R29). At that cell area, 54% gives a slice core of 201.474 x 101.790 um (377 rows) and a slice die of 201.474 x 102.870 um, in a top die that stays 846.018 x 169.290 um (5:1) with the slice row at y = 62.40 um. That outline is now the locked limits' goal for `die_area_um2`; the slice was laid out on it in R33, which did not route clean (above).

## Using the repository

The tools that the project needs are installed on the build machine, not in this repository: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, and KLayout's Python module in `$PYTHON_EXE`.

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): the testbench at both levels with coverage and mutants, the slice through global placement, layout and early sign-off checks at both levels, and the floorplan rules |
| `make slice`, `slice-cts`, `slice-groute`, `slice-route`, `slice-gds` | slice to global placement, clock tree, global and detailed routing, hand-off database and GDS |
| `make top`, `top-cts`, `top-groute`, `top-route`, `top-gds` | slice views, then the top to placement and the early IR run, then clock trees, routing and GDS |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level (all modes), the project's own checks and their bad-input cases, and the hand-off views; run it with `-k` |
| `make handoff` | GDS, abstract LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF and SDC of each level in `build/handoff/` |
| `make fourstate`, `upf-check` | the four-state Icarus runs and the UPF check (section below) |
| `make scan-shift-slice`, `scan-shift-top` | the scan shift simulation of every chain (section below) |
| `make flat-timing` | both levels' netlists and SPEF linked flat in OpenSTA, every mode at SS and FF |
| `make clock-insertion` | insertion delay and skew from the `clk` pin to every flop and SRAM of the chip, SS with 5% OCV |
| `make clock-insertion-cts` | the same on both levels' clock-tree databases, with estimated parasitics (`INSERTION_TOP_DB`, `INSERTION_SLICE_DB`) |
| `make utilization` | slice utilization and the SLVT share at each level |
| `make ir-clamp-strip` | the clamp strip's static drop alone, from the top's sign-off run |
| `make signoff-cases` | every bad input that the own checks above must reject |
| `make pictures` | PNG of each routed level's GDS |

Sign-off is the machine's `signoff` command. The flat timing, insertion, utilization, scan shift, four-state and clamp-strip scripts cover what it does not measure, and each has a bad input in `tests/cases/` or made by its target that it must reject. The top's own checks read the layout, parasitics and IR output of the top's sign-off run in `build/signoff/mcr_top` (in R29 a run of part of the checks).

`build/` holds every generated file. Each flow stage saves a database and reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `slice/`, `top/` |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `constraints/` | SDC for each level and mode (`func`, `sw_off`, `shift`) |
| `flow/` | synthesis settings and the OpenROAD stages of each level |
| `signoff/` | sign-off configurations, the specification's limits, `pending` |
| `scripts/` | the project's own checks (floorplan rules, bare-grid IR, flat timing, insertion and skew, utilization, scan shift, clamp-strip drop) and the layout picture |
| `upf/` | power intent of `mcr_top` and its check |
| `doc/` | the plan, the interface specification and the review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must reject |

## Four-state runs and power intent

`make fourstate` runs the RTL of `mcr_top` in Icarus Verilog with every register starting unknown, once through both resets at their minimum lengths (`fourstate-short`) and once with slices 2 and 3 unpowered while cards 0 to 15 carry traffic (`fourstate-cards16`). Each run ends with `FOURSTATE PASS` or `FOURSTATE FAIL`, and `make fourstate-cases` shows that each check rejects its bad input. The power intent is `upf/mcr_top.upf` (UPF 2.1), and `make upf-check` checks it against the elaborated RTL, since OpenROAD's `read_upf` has no supply or power state commands. `tb/fourstate/README.rst` gives the rules, the exclusions and the results.

## Scan shift simulation

The scan shift simulation shifts a random pattern through every scan chain of the gate-level netlists in Icarus Verilog, with `scan_en` and `test_mode` high and both resets inactive. Each chain of a level's `scan_chains.txt` is first traced in the netlist: every flop's SI must come from the previous flop's QN through buffers only, SE from `scan_en`, and every flop of a chain from one clock port. The simulation then requires each `scan_out` to repeat its `scan_in` after exactly the listed length, inverted when the length is odd. At the top, the top chains are held at 0 in one run and at 1 in another, so that the isolation register and every north clamp enable copy take both values while the chains of slices 2 and 3 shift through the clamps (DR-6). `make scan-shift-case` swaps two SI nets of a slice chain in a copy of the netlist, which must be rejected. The SRAMs are stubs with unknown read data.

The netlists are `build/mcr_slice/final.v` and `build/mcr_top/final.v`, and `SCANSHIFT_STAGE=placed` writes and uses netlists of the placed databases instead. The results are given below.

| Level | Chains | Lengths | Result | Run time |
|---|---|---|---|---|
| Slice, placed | 8 | 587 to 588 | pass | 40 s |
| Slice, routed (`final.v`, R26; R28 has the same netlist) | 8 | 587 to 588 | pass | not timed |
| Top, placed | 4 on `clk`, 1 on `hclk`, 32 through the slice ports | 2,470 to 2,471, 95, 587 to 588 | pass | 23 min |
| Top, routed (`final.v`, R20) | 4 on `clk`, 1 on `hclk`, 32 through the slice ports | 2,470 to 2,471, 95, 587 to 588 | pass | about 30 min |
