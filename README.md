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
`runs/signoff.csv`). The top is placed at full size with all 24 macros and has its clock tree (run
T12) and a global route (setup -712.4 ps at SS on the spine's long nets, no repair); it is not
detailed-routed. The open items are listed below and in `signoff/pending`.

## Targets and results

| target | limit | measured | where |
|---|---|---|---|
| strip of 128 tokens, uniform top-2 routing | at most 80 cycles | 74.97 cycles | bench workload run, `bench_strip_cycles`, commit of this README |
| read latency, request to data, every bank | at most 7 cycles | 6 cycles, equal for all banks | bench workload run, `bench_read_latency` |
| pointer advance in one cycle | 2 | 2 (a strip on two experts takes 64 to 65 cycles) | bench same_expert run |
| cells per partition (estimate) | about 21,000 | 21,087 synthesized, 24,108 placed, at queue depth 5 | bank run F4 |
| cells of the top's own logic (estimate) | about 19,000 | 52,680 synthesized (see below) | top run T4 |
| partition utilization at start | 53% | 53.1% | bank runs B4 and F4, `check_floorplan` |
| setup at SS, 888 ps, with OCV | 0 | bank: +1.9 ps at sign-off on the ECO database; top placed: -38.4 ps (run T12), after the tree: -210.8 ps, not repaired | bank run S6, top run T12 |
| hold at SS and FF | 0 | bank: +6.7 ps at sign-off; top: not routed | bank run S4 |
| SLVT share | at most 28% | bank routed: 0.6% (145 of 24,854 cells); top placed: 3.4% (2,418 cells) | `scripts/slvt_share.tcl` on bank run F4, top run T8 |
| idle standard-cell power | at most 15% of workload | estimates only: bank 6.6%, placed top with routed banks 6.3% (no top tree) | `scripts/idle_power.py`, runs/own_checks.rst |
| static IR drop | 3% (1% bank, 2% top) | bank: 0.39% VDD, 0.43% VSS; top: not routed | bank run S2 |
| bank port-register skew | 44.4 ps | 26.4 / 20.1 / 16.0 ps at SS / TT / FF | bank run S2 |
| bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | bank run S6 (`--record`) |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (three control survivors, see runs/bench_mutants.rst) | `signoff run ... --only mutants` |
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
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top level, stage by stage (run so far through global route) |
| `make checks` | flat timing, idle power ratio and IR split on the routed levels |
| `scripts/fourstate_reset.sh` | four-state reset simulation of the RTL in Icarus |
| `scripts/scan_shift.py ODB` | scan shift simulation through every chain of a placed database |
| `scripts/slvt_share.tcl ODB` | SLVT share of a placed or routed database |

`make ci` took 15 minutes from a clean clone with an empty HOME (every check passed, the lock check
being N/A outside the project's own workspace). Each flow stage keeps a hash of its inputs and runs again only when their content changes. `build/` is
where every result goes. It is never committed.

## Documents

- `doc/specification.rst`: the design, with its pipeline, memories, half ownership, resets, clocking,
  floorplan, power grid and budgets.
- `doc/interface.rst`: every port and register, with the outcome wherever requests meet.
- `doc/integration.rst`: partition budgets, pin order and hand-off views.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## What is closed and what is open

Closed in this state:

- specification, interface, review table and the reference model with its cases,
- the protocol models (both pass, at the sizes that `doc/specification.rst` gives),
- the full RTL at full size, the twelve bench runs (all pass), coverage and mutants in CI,
- the top's placed timing (-4.2 ps in run T9; -38.4 ps in run T12, after the enable changes),
- the bank partition from RTL to GDS and its ECO, with every sign-off check passing and its figures recorded.

Open, each with its figure in `signoff/pending`:

- the top's clock tree (run T12, runs/top_clock_tree.rst): registers within -21/+44 ps of the mean
  at SS, port registers -28/+59 ps at FF (R6 allows 44); after it the rank pointer loop fails setup
  by up to 211 ps, and neither setup nor hold repair converged (T12), so both are left out of the
  flow and stand unrepaired,
- the top's routing: global route runs (T12), but timed on its parasitics the write buses to the far
  banks and the read data outputs fail by up to 712 ps; no detailed route, GDS, views or whole
  `signoff run` of the top yet, nor the flat timing, idle power and IR-split checks that need them
  (`make checks`, scripts written and exercised, each exits 2 until then),
- RTL freeze: the lane entry, lane head and crossbar enables now come from flops (after run T11);
  the rank pointer loop's own gate enables (-204 ps after the tree in T12), the histograms' and the
  drop counters' still come from logic, so the RTL is not frozen.

The mutant run once stopped with "Text file busy" while starting a bench run of its own, and passed
when run again with nothing changed. This is noted here because CI may show it.

The SDC sets no clock-path transition limit, so no clock-slew script of the project's own is needed;
sign-off's clocks check measures clock-pin slew.
