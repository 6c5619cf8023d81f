# bandoneon-disp

bandoneon-disp is the token dispatch permuter of a mixture-of-experts inference accelerator. It takes
the tokens of one expert cluster from two input lanes, counts each block's routing, clips every
expert's count at its programmed capacity, pads each expert's segment to whole groups of eight slots,
and writes each token's 256-bit strip into the slots of its two experts. The slots are interleaved
over eight bank partitions (`disp_bank`, two 64x256 data halves and one 128x64 map each), so that an
expert engine reads one row group of 2,048 bits plus map per request. The design is built in ASAP7 at
1.125 GHz (888 ps) as eight hardened copies of `disp_bank` around a top-level spine (`disp_top`), with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed bank partition](doc/images/disp_bank_final.png)

The routed bank partition, 132.8 x 89.0 um, from run F4 (see runs/): the two data halves against the
south edge with their pin edges facing a logic channel, the map beside them, and every signal pin on
the north edge that faces the spine.

**The design is not signed off.** The bank partition is signed off: its whole sign-off run on its
ECO database ends SIGNOFF PASS (runs S6 to S11, figures in `runs/signoff.csv`). `make -j3 -k
signoff` has rebuilt both levels from a clean checkout (commit 2e1f086, empty build folder, 5 h 1
min) through GDS, hand-off views, each level's whole sign-off and the project's own checks
(runs S11 and T21, runs/top_route.rst): the bank ends SIGNOFF PASS; the top ends SIGNOFF FAIL with
25 checks passing, drc, routing, lvs and a static IR drop of 1.29% among them, timing, clocks and
electrical open on the pending list (setup -467.1 ps at SS, hold -148.2 ps, port-register skew 127.7
ps), and its record check failed only because the setup figure had moved from T19's (renewed since
with `--record`). Since that run the global-route stage repairs setup and hold on the global route's
parasitics (commits 75e86f4 and 8f04f11): on T21's global route it takes setup from -377.4 to
-237.5 ps and hold from -137.2 to -45.7 ps (trials T20-g3 and T20-gh, runs/top_global_route.rst),
not yet detail-routed; `make` rebuilds the top from its tree stage. The open items are listed
below and in `signoff/pending`.

![Routed top, run T21](doc/images/disp_top_route_t21.png)

The routed top of run T21, the clean rebuild (die 601.1 x 328.1 um, see runs/top_route.rst): cells
by unit from its final database, the eight banks above and below the spine.

## Targets and results

| target | limit | measured | where |
|---|---|---|---|
| strip of 128 tokens, uniform top-2 routing | at most 80 cycles | 74.97 cycles | bench workload run, `bench_strip_cycles`, commit of this README |
| read latency, request to data, every bank | at most 7 cycles | 6 cycles, equal for all banks | bench workload run, `bench_read_latency` |
| pointer advance in one cycle | 2 | 2 (a strip on two experts takes 64 to 65 cycles) | bench same_expert run |
| cells per partition (estimate) | about 21,000 | 21,087 synthesized, 24,108 placed, at queue depth 5 | bank run F4 |
| cells of the top's own logic (estimate) | about 19,000 | 52,680 synthesized (see below) | top run T4 |
| partition utilization at start | 53% | 53.1% | bank runs B4 and F4, `check_floorplan` |
| setup at SS, 888 ps, with OCV | 0 | bank: +3.3 ps at sign-off on the ECO database; top routed: -467.1 ps at sign-off, -452.1 ps flat (run T21, no repair after the tree); top at global route with setup repair: -237.5 ps (trial T20-g3) | bank runs S10 and S11, top runs T21 and T20-g3 |
| hold at SS and FF | 0 | bank: +7.8 ps at sign-off; top routed: -148.2 ps at SS, -120.3 ps at FF (run T21, no hold repair); top at global route with hold buffers: -45.7 ps (trial T20-gh) | bank runs S10 and S11, top runs T21 and T20-gh |
| port-register skew (R6) | 44.4 ps | bank: 26.4 / 20.1 / 16.0 ps at SS / TT / FF; top routed: 127.7 / 114.4 / 105.2 ps; flat 144.9 ps at SS | bank run S2, top run T21 |
| SLVT share | at most 28% | bank routed: 0.4% (90 of 25,279 cells); top routed: 3.2% (2,708 of 84,933 cells) | `scripts/slvt_share.tcl` on bank run S11, top run T21 |
| idle standard-cell power | at most 15% of workload | routed top with the bank's ECO netlist: 14.6% (34.41 of 236.29 mW, clock tree included) | `scripts/idle_power.py` on run T21, runs/top_route.rst |
| static IR drop | 3% (1% bank, 2% top) | bank: 0.39% VDD, 0.43% VSS; top routed: 1.29% VDD, 1.29% VSS at sign-off | bank run S2, top runs T19 and T21 |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL, not signed off: 25 checks pass (drc, routing, lvs, ir, power among them); slack, clocks and electrical open; record failed on the moved setup figure, renewed since | top run T21 (inside `make signoff`) |
| IR drop of both levels added | 3% | 1.683% VDD, 1.714% VSS | `scripts/ir_split.py` on bank run S11 and top run T21 |
| bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | bank run S6 (`--record`), again S10 and S11 (clean checkout) on the current RTL |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two control survivors, see runs/bench_mutants.rst) | `signoff run ... --only mutants` on the RTL of commit 343f7fd (bank runs S9 and S10 too) |
| coverage of lines and branches | 90% | passed | `signoff run ... --only coverage` |

The top's own logic is about twice the plan's estimate. Its flops are set by the function: the
stored routing of a block (5,376 flops, because every strip is ranked again from it), the 2,248-bit
collection register at the east end, the two segment-table buffers, the four 290-bit crossbar words
and the lane buffers. Nothing was added or left out to reach a size.

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Rumur (Debian package `rumur`) and the sign-off
command `signoff`, which is the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the bank through global placement with its floorplan checks, and `signoff run --early` on both levels |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make -j3 -k signoff FLOW_CORES=14 TOP_CORES=12` | every level rebuilt as far as the flow goes, the whole `signoff run` of each level (each run's exit status in build/signoff/status) and the project's own checks, the IR split after both runs (five hours from a clean checkout, run T21) |
| `make bank-place`, `bank-cts`, `bank-route`, `bank-final`, `bank-views` | the bank partition, stage by stage |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top level, stage by stage (detailed route takes about 3 hours on 7 threads and 33 GB) |
| `make top-ir-probe` | static IR estimate of the placed top with sign-off's resistances, for comparing grids (not a sign-off figure) |
| `make checks` | flat timing, idle power ratio and IR split on the routed levels |
| `scripts/fourstate_reset.sh` | four-state reset simulation of the RTL in Icarus |
| `scripts/scan_shift.py ODB` | scan shift simulation through every chain of a placed database |
| `scripts/slvt_share.tcl ODB` | SLVT share of a placed or routed database |

`make ci` passed from a clean clone with an empty HOME at commit 8649bce (every check passed, the
lock check being N/A outside the project's own workspace, 13 minutes); later commits change records
and the README only. Each flow stage keeps a hash of its inputs and runs again only when their content changes. `build/` is
where every result goes. It is never committed.

## Documents

- `doc/specification.rst`: the design, with its pipeline, memories, half ownership, resets, clocking,
  floorplan, power grid and budgets.
- `doc/interface.rst`: every port and register, with the outcome wherever requests meet.
- `doc/integration.rst`: partition budgets, pin order and hand-off views.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## RTL freeze

The RTL is frozen at commit bc5ee80 (2026-12-25, the ninth clk scan chain), the RTL that runs T18
and T19 take from synthesis: bench 16/16, line and branch coverage over 90% (in CI), four-state
reset simulation, mutants 30/30 and 18/20 caught. From here an RTL change needs a reason from a
report, a review finding or a failing test, written in its commit message.

## What is closed and what is open

Closed in this state:

- specification, interface, review table and the reference model with its cases,
- the protocol models (both pass, at the sizes that `doc/specification.rst` gives),
- the full RTL at full size, the twelve bench runs (all pass), coverage and mutants in CI,
- the top's placed timing (-4.2 ps in run T9; -38.4 ps in run T12, after the enable changes),
- a clean detailed route of the full-size top, its GDS merged with the banks and its hand-off views
  (runs T12 and T19; T19 on the frozen RTL, with drc, routing, lvs and IR passing at sign-off),
- the bank partition from RTL to GDS and its ECO, with every sign-off check passing and its figures recorded,
- `make -j3 -k signoff` from a clean checkout, end to end: both levels rebuilt to GDS and views, both
  whole sign-off runs and every own check (runs S11 and T21, 5 h 1 min on 14 and 12 threads).

Open, each with its figure in `signoff/pending`:

- the top's timing. The routed top of the clean rebuild (run T21, runs/top_route.rst) has no timing
  repair after its tree: at sign-off setup is -467.1 ps at SS (7,819 endpoints, TNS -967 ns), the
  rd_data outputs -434.5 ps, hold -148.2 ps at SS and -120.3 ps at FF (2,608 endpoints). The write
  buses to the far banks lead. Setup repair now runs at the global route on the worst path with the
  reconvergence pessimism removal off while it runs (134 s a pass with it, 14 s without), three
  rounds with incremental routes, and hold repair puts delay buffers ahead of each failing pin
  within its setup slack: on T21's global route setup -377.4 to -237.5 ps and hold -137.2 to -45.7
  ps (trials T20-g3 and T20-gh), not yet detail-routed. More rounds did not pay (-286.6 ps after six,
  trial T20-g6), and repair after the tree made the global route worse (trial T20-rp). Further steps:
  route the repaired global route; shorter nets in the gated trees (the lanes' input hold is set by
  one 22-load net whose far leaf sees 135 ps of wire delay at FF); a register stage on the write
  buses; 459 hold endpoints (read control, crossbar) with no setup slack to give, which wait for the
  skew between their registers to shrink;
- the top's clock tree: port registers stand up to 127.7 ps from the mean at SS on T21 (R6 allows
  44.4 ps, 291 of 3,597 over), and 376 of 16,171 clock pins exceed the 60 ps slew at TT;
- electrical: 2,250 slew pins at SS on T21 (761.2 ps worst, logic nets of the spine) and one
  capacitance pin (46.4 against 46.1 fF);
- flat timing fails with the above (setup -452.1 ps, hold -165.3 ps, port skew 144.9 ps at SS, T21);
- a stage's input hash holds the absolute paths of the build folder's files, so a checkout at another
  path (a git worktree) rebuilds every stage; a checkout at the same path reuses them;
- RTL changes that the reports still point to, each to be made under the freeze rule above: the
  leaf gate enables that come from logic (rank pointer loop, histograms, drop counters; 257
  endpoints at T17's global route) and the read control's stage_table fanout (T18's classes).

Passed on the routed T21 at its whole sign-off inside `make signoff`: size, placement, bench, design,
equiv, structure, coverage, grid, crossings, gatesim, rtl, macros, mutants, power, parasitics,
corners, lvs (traced, the kit has no LVS deck), ir (1.29%), drc, constrained, exceptions, sdc,
routing, levels and goals; lock was N/A there, since the clean clone lies outside the project's
workspace (in the workspace it compares and passes). The project's own checks on T21 and S11:
four-state reset, scan shift through all 26 chains of the top (43,747 flops) and both of the bank,
SLVT share 3.2% and 0.4%, idle power 14.6% and the IR split (1.71% of 3%) pass; flat timing fails.

The mutant run once stopped with "Text file busy" while starting a bench run of its own, and passed
when run again with nothing changed. This is noted here because CI may show it.

The SDC sets no clock-path transition limit, so no clock-slew script of the project's own is needed;
sign-off's clocks check measures clock-pin slew.
