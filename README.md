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
ECO database, rebuilt from the committed scripts, ends SIGNOFF PASS (run S6, figures in
`runs/signoff.csv`). It was rebuilt from a clean checkout on a new machine and passed again on the
current RTL (runs S8 to S10, runs/bank_closure.rst). The top has been taken through detailed route
and GDS once, as a first pass with no timing repair after its clock tree (run T12: route clean,
setup -618.7 ps and hold -251.8 ps at sign-off). On the current RTL and grid it has been taken to
global route (run T18, setup -444.6 ps, runs/top_global_route.rst). The open items are listed below
and in `signoff/pending`.

![Routed top, run T12](doc/images/disp_top_route_t12.png)

The routed top of run T12 (die 601.1 x 328.1 um, see runs/top_route.rst): cells by unit from its
final database, the eight banks above and below the spine.

## Targets and results

| target | limit | measured | where |
|---|---|---|---|
| strip of 128 tokens, uniform top-2 routing | at most 80 cycles | 74.97 cycles | bench workload run, `bench_strip_cycles`, commit of this README |
| read latency, request to data, every bank | at most 7 cycles | 6 cycles, equal for all banks | bench workload run, `bench_read_latency` |
| pointer advance in one cycle | 2 | 2 (a strip on two experts takes 64 to 65 cycles) | bench same_expert run |
| cells per partition (estimate) | about 21,000 | 21,087 synthesized, 24,108 placed, at queue depth 5 | bank run F4 |
| cells of the top's own logic (estimate) | about 19,000 | 52,680 synthesized (see below) | top run T4 |
| partition utilization at start | 53% | 53.1% | bank runs B4 and F4, `check_floorplan` |
| setup at SS, 888 ps, with OCV | 0 | bank: +3.3 ps at sign-off on the ECO database; top routed: -618.7 ps at sign-off (run T12, no repair after the tree); top at global route on the current RTL: -444.6 ps (run T18) | bank run S10, top runs T12 and T18 |
| hold at SS and FF | 0 | bank: +7.8 ps at sign-off; top routed: -251.8 ps at FF (run T12, no hold repair); top at global route: -134.9 ps at FF (run T18) | bank run S10, top runs T12 and T18 |
| SLVT share | at most 28% | bank routed: 0.6% (145 of 24,854 cells); top routed: 4.5% (3,384 of 74,516 cells) | `scripts/slvt_share.tcl` on bank run F4, top run T12 |
| idle standard-cell power | at most 15% of workload | routed top with the bank's ECO netlist: 12.8% (27.97 of 217.99 mW, clock tree included) | `scripts/idle_power.py` on run T12, runs/top_route.rst |
| static IR drop | 3% (1% bank, 2% top) | bank: 0.39% VDD, 0.43% VSS; top routed: 3.51% VDD, 3.79% VSS on the old grid (fails its 2%); top placed, estimate on the current grid: 1.29% VDD, 1.29% VSS (not sign-off) | bank run S2, top run T12 at sign-off, `make top-ir-probe` on T17 with the current grid |
| bank port-register skew | 44.4 ps | 26.4 / 20.1 / 16.0 ps at SS / TT / FF | bank run S2 |
| bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | bank run S6 (`--record`), again S10 on the current RTL |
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
| `make -k signoff` | every level rebuilt as far as the flow goes, the whole `signoff run` of each level and the project's own checks (hours) |
| `make bank-place`, `bank-cts`, `bank-route`, `bank-final`, `bank-views` | the bank partition, stage by stage |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top level, stage by stage (detailed route takes about 3 hours on 7 threads and 33 GB) |
| `make top-ir-probe` | static IR estimate of the placed top with sign-off's resistances, for comparing grids (not a sign-off figure) |
| `make checks` | flat timing, idle power ratio and IR split on the routed levels |
| `scripts/fourstate_reset.sh` | four-state reset simulation of the RTL in Icarus |
| `scripts/scan_shift.py ODB` | scan shift simulation through every chain of a placed database |
| `scripts/slvt_share.tcl ODB` | SLVT share of a placed or routed database |

`make ci` passed from a clean clone with an empty HOME at commit 84b1da6 (every check passed, the
lock check being N/A outside the project's own workspace); later commits change records, README,
sign-off lists and optional flow settings only. Each flow stage keeps a hash of its inputs and runs again only when their content changes. `build/` is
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
- a clean detailed route of the full-size top and its GDS merged with the banks (run T12),
- the bank partition from RTL to GDS and its ECO, with every sign-off check passing and its figures recorded.

Open, each with its figure in `signoff/pending`:

- the top's timing. The first routed top (run T12, runs/top_route.rst) had no timing repair after
  its tree: at sign-off setup is -618.7 ps at SS (9,759 endpoints), the rd_data outputs -665.8 ps,
  hold -251.8 ps at FF, and 18 read-control clock pins miss pulse width. Since then the register
  read has two stages, the read control keeps a select register for each 32-bit group, the global
  route puts critical nets on the low-resistance layers, and the top has a ninth scan chain. On
  that RTL the global route stands at -444.6 ps (run T18, TNS -1,104 ns, 9,255 endpoints), led by the
  write buses to the far banks (3,201 endpoints), the crossbar, the rank pointer loop and the read
  control's stage registers. Upsizing the repair buffers on the global route's parasitics, now part of
  the stage, took it to -430.6 ps and TNS -886 ns on T18's tree (trial T18-vs). Setup repair after the tree
  and after global route does not converge in useful time (run T17-vr) and is left out of the flow.
  The next steps are a clock tree with far less insertion delay (the registers sit at about 940 ps
  at SS, 450 ps of it in the delay chains that match the gated groups and the banks), a second
  balancing of the tree on global-route parasitics, buffering of the write buses to the far banks,
  and a bounded hold fix as a scripted ECO on the routed database;
- the top's clock tree: port registers stand -56/+244 ps of the mean on the routed T12 (R6 allows
  44 ps; -58/+137 ps at T18's global route), and 3,336 of 15,949 clock pins exceed the 60 ps slew at
  TT, on leaf nets that run on M2 and M3; the tree is balanced on placement estimates;
- electrical: 6,863 slew pins at SS on T12, led by `scan_en` at the leaf gate copies' scan enable
  pins (1.208 ns), and 75 capacitance pins. The copies' SE pins now have buffer trees (232 buffers
  in T17), not yet judged by sign-off on a routed top;
- the top's static IR drop: 3.51% on VDD and 3.79% on VSS against its 2% share on T12's grid, so the
  IR split fails too. The grid now has denser M7, M8 and M9 straps, for which a placed estimate with
  sign-off's resistances reads 1.29%; sign-off has not judged it on a routed top;
- flat timing fails with the above (setup -689.3 ps, hold -298.1 ps, port skew 268.4 ps at SS, T12);
- the top's views, the drc check and a whole `signoff run` of the top (drc included) have not been
  run on a routed top. Detailed routing of the top takes about three hours on 7 threads, and no top
  on the current RTL has been routed;
- RTL changes that the reports still point to, each to be made under the freeze rule below: the
  leaf gate enables that come from logic (rank pointer loop, histograms, drop counters; 257
  endpoints at T17's global route) and the read control's stage_table fanout (T18's classes).

Passed on the routed T12 at sign-off (without drc): lock, design, size, structure, equiv,
placement, macros, grid, power, parasitics, corners, lvs (traced, the kit has no LVS deck),
exceptions, constrained and sdc; crossings passed in a run of its own with the corrected entries.
The project's own checks on T12: scan shift through all 25 chains (43,525 flops), SLVT share 4.5%
and idle power 12.8% pass. The top now has 26 chains; the scan shift through all of them passes on T18's tree database
(43,747 flops, runs/top_global_route.rst).

The mutant run once stopped with "Text file busy" while starting a bench run of its own, and passed
when run again with nothing changed. This is noted here because CI may show it.

The SDC sets no clock-path transition limit, so no clock-slew script of the project's own is needed;
sign-off's clocks check measures clock-pin slew.
