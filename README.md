# Bobwhite-MCR

Bobwhite-MCR is the multicast cell replicator of a chassis fabric interface chip. It takes 128-byte cells from the packet processor, stores each cell once in every slice that serves one of its destination cards, and sends one copy to each card over that slice's fabric transmit port, as credits allow. In the other direction it checks cells from the fabric, looks up their port bitmap and hands them to the traffic manager. It is built in ASAP7 at a 1.0 GHz core clock as a top level, `mcr_top`, and one slice partition, `mcr_slice`, placed four times (slices 2 and 3 on the switched supply `VDD_SW`), with 44 SRAM macros.

![Routed slice: the nine SRAMs in a row with the lane channels between them, the bands north and south](runs/img/r16_slice_routed.png)

**Status: first full pass, not signed off.** RTL is frozen at commit aa68c13 (section below). The slice is routed in detail with its violations kept (R16) and streamed to GDS, and has had a whole sign-off run (R17). At the top, ports placed over their slice pins and bus lanes for the nets shared by slices took the global route's overflow from 374,548 to 16,658 (R18), and the top is routed in detail with its violations kept (R20) and streamed to GDS. The top's first whole sign-off run (R21) had not finished when this state was recorded. Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

Each figure below names the run record in `runs/` that made it. Timing figures are at SS (0.63 V, 100 C) with 5% derates. Figures before detailed routing use estimated parasitics, and the SRAMs have a typical view only, so the figures that rest on them are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 1.0 GHz | WNS -229.7 ps at SS on 464 of 10,552 endpoints, with the routed parasitics of a layout that keeps its router violations | R17, 064fe00 |
| Core clock, top | 1.0 GHz | WNS -654.7 ps, TNS -159.6 ns, hold -193.7 ps at global routing with no repair after the clock trees (worst paths from the clamp enable copies to `ftx3_crc`) | R18, 9b74a2c |
| Cell write rate, worst slice | 2.0 cycles per cell | 2.00 | bench `workload`, c3e2e79 |
| Copy rate, worst slice | 2.0 cycles per copy | 2.00 | bench `workload`, c3e2e79 |
| First beat in to first copy out | 16 cycles at most | 13 | bench `latency`, c3e2e79 |
| Slice cells (estimate) | about 27,000 | 27,088 without buffers and ties (`QUEUE_DEPTH` 15) | R01, 89df71c |
| Top cells (estimate) | about 18,000 | 32,229 synthesized | R05, 39a5cc1 |
| Slice utilization | 54% at RTL freeze | 53.7% placed, 59.2% routed | R12, R17 |
| SLVT share | 32% of cells at most | 9.2% (slice, routed), 2.8% (top, clock tree), 7.4% over the chip | R17 |
| Static IR drop, top share | 2.0% | VDD 1.20%, VDD_SW 1.61%, VSS 1.50% on the bare grid, estimated loads | R04, 39a5cc1 |
| Static IR drop, slice share | 0.4% | VDD 0.75%, VSS 0.79% at the workload's 40.0 mW | R17, 064fe00 |
| Insertion delay | 600 ps at most | slices' registers at about 744 ps from the `clk` pin (781 ps with the late derate), placement parasitics; 383 ps inside the routed slice | R13, R17 |
| Clock skew | 100 ps at most | 117.8 ps inside the routed slice; top registers 307 to 721 ps after the clock tree | R17, R18 |
| Hold at FF | met | slice -7.2 ps on 19 scan inputs, routed; top +9.0 ps after the clock tree, -193.7 ps at global routing | R17, R18 |
| Line and branch coverage | 90% | 99.0% and 99.0% (top), slice passes | R08, c3e2e79 |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 25 of 30, 13 of 20 | R08, c3e2e79 |
| Mutants caught, slice draw | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | R08, c3e2e79 |

What is open is listed in `signoff/pending`, one row a check, with its figure and cause. The largest items are the routing of both levels, whose detailed routes keep their violations (the slice 16,561 in its south band, where hold repair of the broadcast inputs crowds the ingress registers, R16; the top 12,561, most of them around the ingress at the centre of the south strip, R20) and so fail DRC and LVS, the clock insertion and skew, which the depth of the trees below the clock gates sets (R12, R13, R14), and timing at the top, which was not repaired after global routing (R18).

## RTL freeze

The RTL is frozen at commit aa68c13, the last commit that changed `rtl/`. No RTL change was made in the first full pass. The one that its results call for, a register on `frx_valid` ahead of the receive clock gate to close the clock-gating miss (R13, R14), adds a cycle of receive latency and is open, with its reason in R13. Coverage at the top over all bench runs is 99.0% of lines (R11) and 99.0% of branches (R08, bench of c3e2e79), and it is part of CI. Later RTL changes need a reason from a report, a review or a failing test. The slice's synthesis now maps the queue arrays to flops before the generic passes, so that the flops keep the RTL's register names (R19); this changes no RTL.

The slice's utilization, over the core less the macros, is 53.7% after placement and 59.2% after routing (`make utilization`, R17). At the routed cell area, 54% gives a slice core of 201.474 x 103.680 um (384 rows) and a slice die of 201.474 x 104.760 um, in a top die that stays 846.018 x 169.290 um (5:1) with the slice row at y = 60.48 um. That outline is for the limits at RTL freeze and is not yet in the locked limits.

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
| `make utilization` | slice utilization and the SLVT share at each level |
| `make ir-clamp-strip` | the clamp strip's static drop alone, from the top's sign-off run |
| `make signoff-cases` | every bad input that the own checks above must reject |
| `make pictures` | PNG of each routed level's GDS |

Sign-off is the machine's `signoff` command. The flat timing, insertion, utilization, scan shift, four-state and clamp-strip scripts cover what it does not measure, and each has a bad input in `tests/cases/` or made by its target that it must reject. The top's own checks read the top's whole sign-off run.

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
| Slice, routed (`final.v`) | 8 | 587 to 588 | pass | not timed |
| Top, placed | 4 on `clk`, 1 on `hclk`, 32 through the slice ports | 2,470 to 2,471, 95, 587 to 588 | pass | 23 min |
| Top, routed (`final.v`, R20) | 4 on `clk`, 1 on `hclk`, 32 through the slice ports | 2,470 to 2,471, 95, 587 to 588 | pass | about 30 min |
