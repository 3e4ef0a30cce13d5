# Bobwhite-MCR

Bobwhite-MCR is the multicast cell replicator of a chassis fabric interface chip. It takes 128-byte cells from the packet processor, stores each cell once in every slice that serves one of its destination cards, and sends one copy to each card over that slice's fabric transmit port, as credits allow. In the other direction it checks cells from the fabric, looks up their port bitmap and hands them to the traffic manager. It is built in ASAP7 at a 1.0 GHz core clock as a top level, `mcr_top`, and one slice partition, `mcr_slice`, placed four times (slices 2 and 3 on the switched supply `VDD_SW`), with 44 SRAM macros.

![Routed top (R46, run AI): the four slices in a row (cyan) over the south strip, its SRAMs (navy), cells and clock wires (orange)](runs/img/r46_top_map_ai.png)

**Status: not signed off. Release 1.0 is commit 3e827d0**, whose `make -k -j 4 signoff` from a clean checkout is runs AD (slice) and AE (top) of R44, 3 h 36 min on this machine. The latest complete layout of a committed flow is run AI of R46: `make -k -j 4 signoff` at commit 1c95aa3, which mends three faults at the edges of a core reset in the top's RTL, from an empty build folder, both levels from synthesis and every own check included. Its top sign-off is SIGNOFF OPEN with 24 checks passed, every failing check covered by a pending row (mutants, slack, clocks, electrical, levels); its slice repeats AD exactly (SIGNOFF OPEN, 25 passed). Since a4e9f7e the top's clock-tree stage puts every port-register leaf at its sinks, splits slow clock nets ahead of its leaf trim and trims twice, and CI holds the stage to that rule (`scripts/check_clock_leaves.tcl`); that flow has not yet been run to sign-off. Run AJ of R47 ran it with a second ECO round that also moved 600 clock leaves on the routes' parasitics; that round broke setup, hold, slew and IR and was taken out (c9f9f08), and no ECO script or patch of it is kept. Open, each with its best figure and cause in `signoff/pending`:

- slice setup -77.8 ps on 43 endpoints and hold -3.6 ps at FF on 2 (R43 run AB, repeated by R44 run AD and by R46 run AI); moving its broadcast registers up their clock branch in the ECO (R45, run AG and t17) reached -64.2 ps but failed the clock check, and was taken out;
- top setup -0.2 ps on 1 endpoint (the core reset into a configuration register) and hold -2.1 ps at FF on 1 (into a table SRAM's chip enable) (R46, run AI); AF had -22.6 ps on `frx_valid` into the occupancy count, since fenced (R45), and AE -96.8 ps (R44);
- top port registers up to 135.0 ps from their mean at SS, 112.6 ps at TT and 101.8 ps at FF against 50 ps, the worst being the 16 credit edge registers on one late leaf (R46 and R47, run AI; 61.3 ps in AF, 94.7 ps in AE);
- flat insertion 767.7 ps and skew 254.0 ps against 600 ps and 100 ps, led by the credit edge registers, and flat setup -77.4 ps inside the slices (R46, run AI; 701.2 ps and 165.1 ps in AF);
- slice IR drop 1.04% (VSS) and 0.88% (VDD) against its 0.4% share (R43, R44);
- slew: 70 pins over the limit at SS in the slice, 1 in the top (R44, R46);
- slice utilization 56.7% against 54% within 2 points (R43, R44);
- top draw mutants: 13 of 20 in control logic against 14, the survivors argued unreachable (R36, R44, R45).

Closed: function (bench, coverage, slice mutants), the port and cycle targets, SLVT share, the top's IR share, clock slew, routing, LVS and DRC at both levels, the 16-card four-state runs on RTL and netlists with every copy checked against the reference model, the UPF and its RTL and netlist checks, scan shift on both netlists, and the hand-off views with the slice model's comparison against flat timing (`doc/integration.rst`). The history is in `runs/index.rst`.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates; the SRAMs have a typical view only, so figures that rest on them are estimates. Each figure names its run record in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 1.0 GHz | WNS -77.8 ps on 43 of 10,552 endpoints, routed clean, after its ECO stage (runs AB and AD, the same figures) | R43, R44, 3e827d0 |
| Core clock, top | 1.0 GHz | WNS -0.2 ps on 1 of 22,707 endpoints (the core reset into `u_cfg_west.cfg_wdata[10]`), after two ECO rounds (run AI); flat: -77.4 ps, all inside the slices, every boundary class met at SS | R46, 1c95aa3 |
| Cell write rate, worst slice | 2.0 cycles per cell | 2.00 | bench `workload`, c3e2e79 |
| Copy rate, worst slice | 2.0 cycles per copy | 2.00 | bench `workload`, c3e2e79 |
| First beat in to first copy out | 16 cycles at most | 13 | bench `latency`, c3e2e79 |
| Slice cells (estimate) | about 27,000 | 27,088 without buffers and ties (`QUEUE_DEPTH` 15) | R01, 89df71c |
| Top cells (estimate) | about 18,000 | 32,229 synthesized | R05, 39a5cc1 |
| Slice utilization | 54% at RTL freeze | 56.7% routed on the 54% outline (runs AB and AD) | R44, 3e827d0 |
| SLVT share | 32% of cells at most | 11.9% (slice), 3.1% (top), 9.2% over the chip (runs AD and AE) | R44, 3e827d0 |
| Static IR drop, top share | 2.0% | VDD_SW 1.83%, VDD 1.42%, VSS 1.63% (run AI) | R46, 1c95aa3 |
| Static IR drop, slice share | 0.4% | VDD 0.88%, VSS 1.04% (runs AB and AD) | R44, 3e827d0 |
| Insertion delay | 600 ps at most | 767.7 ps from the `clk` pin, flat, extracted, at a credit edge register (run AI); 701.2 ps in AF | R46, 1c95aa3 |
| Clock skew | 100 ps at most | 254.0 ps, 310.2 ps with OCV, flat (run AI); 165.1 ps in AF | R46, 1c95aa3 |
| Hold at FF | met | slice -3.6 ps on 2 endpoints (runs AB, AD and AI); top -2.1 ps on 1 endpoint (run AI) | R44, R46, 1c95aa3 |
| Line and branch coverage | 90% | 99.0% and 99.0% (top), slice passes | R08, R11, c3e2e79 |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 26 of 30, 13 of 20 (runs AE, AF and AI) | R36, R44, R46 |
| Mutants caught, slice draw | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | R08, c3e2e79 |

## Using the repository

The tools that the project needs are installed on the build machine, not in this repository: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, and KLayout's Python module in `$PYTHON_EXE`.

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): the testbench at both levels with coverage and mutants, the slice through global placement, layout and early sign-off checks at both levels, the floorplan rules, and the top through its clock-tree stage with the clock leaf rule |
| `make slice`, `slice-cts`, `slice-groute`, `slice-route`, `slice-gds` | slice to global placement, clock tree, global and detailed routing, hand-off database and GDS |
| `make top`, `top-cts`, `top-groute`, `top-route`, `top-gds` | slice views, then the top to placement and the early IR run, then clock trees, routing and GDS |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of each level (all modes), the project's own checks and their bad-input cases, and the hand-off views; run it as `make -k -j 4 signoff` |
| `make handoff` | GDS, abstract LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF and SDC of each level in `build/handoff/` |
| `make handoff-boundary` | the slice's hand-off Liberty against flat timing of its netlist and SPEF on the worst boundary path of each class |
| `make upf-check-netlist`, `fourstate-cards16-netlist` | the UPF check and the 16-card run on the final netlists |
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
| `scripts/` | the project's own checks (floorplan rules, clock leaves, bare-grid IR, flat timing, insertion and skew, utilization, scan shift, clamp-strip drop) and the layout picture |
| `upf/` | power intent of `mcr_top` and its check |
| `doc/` | the plan, the interface specification, the review table, the integration datasheet and the verification beside sign-off |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must reject |

## More

`doc/plan.rst` is the plan, `doc/interface.rst` the interface specification, `doc/design_review.rst` the review table, `doc/integration.rst` the integration datasheet with the views, and `doc/verification.rst` the RTL freeze, the four-state runs, the power intent check and the scan shift simulation.
