# bandoneon-disp

bandoneon-disp is the token dispatch permuter of a mixture-of-experts inference accelerator. It takes
the tokens of one expert cluster from two input lanes, counts each block's routing, clips every
expert's count at its programmed capacity, pads each expert's segment to whole groups of eight slots,
and writes each token's 256-bit strip into the slots of its two experts. The slots are interleaved
over eight bank partitions (`disp_bank`, two 64x256 data halves and one 128x64 map each), so that an
expert engine reads one row group of 2,048 bits plus map per request. The design is built in ASAP7 at
1.125 GHz (888 ps) as eight hardened copies of `disp_bank` around a top-level spine (`disp_top`), with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top, release 1.0](doc/images/disp_top_route_release.png)

The routed top of release 1.0 after its timing ECO (601.1 x 392.0 um): cells coloured by unit, the
eight banks above and below the spine, the lane ports and histograms at the west end, the lane
buffers, crossbar and rank unit at the centre and the collection register at the east edge
(floorplan record, Routed layout).

**Release 1.0 is commit 3c6f9f6, and it is not signed off.** Its `make -j3 -k signoff` ran from a
clean clone of that commit with an empty build folder, from 2026-12-26 18:21 to 2026-12-27 07:43 UTC
(about 12 h 40 min of running, stopped twice and continued from its finished stages; run record
*Release 1.0 run*). The figures below come from that run unless a row names another.

| level | whole sign-off in `make signoff` | `signoff run ... --release` |
|---|---|---|
| bank `disp_bank` | SIGNOFF PASS, 29 checks (setup +3.3 ps, hold +7.8 ps, estimates) | SIGNOFF PASS, 29 checks |
| top `disp_top` | SIGNOFF FAIL: 26 checks pass; slack, clocks and electrical open; record fails | SIGNOFF FAIL: 26 checks pass; slack, clocks, electrical and record fail, with the same figures |

The memories have only a typical timing view, derated by 10%, so the setup, hold and port-register
skew figures in this README, the bank's and the top's (which times the banks through views built on
them), are estimates. The bank partition is signed off, and its timing through the memories is an
estimate. The top is not: setup misses by 192.7 ps at SS on 1,145 of 63,076 endpoints (TNS -62.8
ns), hold by 19.2 ps at FF on 7 endpoints of its own logic, 9 of 2,954 port registers stand up to
50.9 ps from the clock's mean against R6's 44.4 ps, three `reg_clk` pins see 121.6 ps of clock slew
against 60 ps, and 239 pins exceed the 320 ps slew limit. The record check fails because
`runs/signoff.csv` still holds the top's figures of run T21, before Revision 1. Every other check of
the top passes, among them routing (no violation), DRC, LVS (traced), IR (1.285% of 2%), power, the
24 gate-level runs (read latency 7 cycles for every bank), equivalence, coverage and mutants. The
project's own scan-shift simulation passes through all 31 top chains and the banks' (52,321 scan
flops) and the idle ratio is 13.9%; flat timing fails (setup -202.7 ps, port-register skew 78.1 ps).

The best routed top so far is trial T26 after its ECO (commit 70fd1e0 for the layout): at sign-off
setup -134.3 ps at SS on 436 endpoints (TNS -6.1 ns), hold -26.5 ps at FF on one scan path, clocks
passing and 188 slew pins. The release's layout differs from T26's in its placement (12 threads
against 5, and the RTL's earlier table-write flags), and its global route after repair was 32.9 ps
worse (-117.6 against -84.7 ps). In both, the worst path after the ECO runs through one of the ECO's
own slew buffers placed beside a bank pin at the end of a long wire (the injection fields into
`u_bank0`). The ECO script after the release puts those buffers halfway between driver and loads
(commit d552a9b); on the release layout its edits are made (trial T32) but not yet routed, and a
probe with placement parasitics cannot tell the two placements apart (-135.1 ps both), so only the
route will show the effect.

Revision 1 changed the design at the causes found in the first full pass (Design review, rows R9 to
R21): lane buffers at the spine's centre on credits, a write relay in each spine half, a read relay
for each bank (the read latency is now 7 cycles, the limit), the stage registers fixed in regions of
the floorplan, a 214 um spine, fifteen top scan chains and a clock tree with the clock-gate copies at
its leaves. Its RTL passes the bench (12 runs, with checks for the latency, the landing, the credit
loop and every word), coverage, mutants and both protocol models. Trials T22 to T31 are in the run
record *Top, Revision 1*. The placement of the rank loop, the lane heads and the half control, which
are left to the placer, moves their slack by up to 90 ps from run to run, and this is what the
release's layout lost against T26.

## Targets and results

| target | limit | measured | where |
|---|---|---|---|
| strip of 128 tokens, uniform top-2 routing | at most 80 cycles | 75.22 cycles | bench workload run, `bench_strip_cycles` (release, both levels) |
| read latency, request to data, every bank | at most 7 cycles | 7 cycles, equal for all banks and ops, on the RTL bench and in the 24 gate-level runs of the final netlist | release: bench `bench_read_latency` with a per-bank check, top gatesim |
| pointer advance in one cycle | 2 | 2 (a strip on two experts takes 64 to 65 cycles) | bench same_expert run |
| cells per partition (estimate) | about 21,000 | 21,087 synthesized, 25,279 placed and routed | release (bank) |
| cells of the top's own logic (estimate) | about 60,000 (corrected from 19,000) | 69,896 synthesized, 115,571 placed and routed with the tree, repair and ECO cells; 220,840 logic cells over both levels | release (top) |
| partition utilization at start | 53% | 53.1% | bank runs B4 and F4, `check_floorplan` |
| partition die area | 11,500 to 12,100 um2 | 11,816.1 um2 | release (bank), as S12 |
| setup at SS, 888 ps, with OCV (estimate) | 0 | bank: +3.3 ps; top: -192.7 ps on 1,145 endpoints (TNS -62.8 ns), met at TT and FF; best routed top T26 after its ECO -134.3 ps on 436 endpoints; T21 (before Revision 1) -467.1 ps | release sign-off; T26 ECO and T21 sign-off |
| hold at SS and FF (estimate) | 0 | bank: +20.0 ps SS, +7.8 ps FF; top: -1.7 ps SS (4 endpoints), -19.2 ps FF (7 endpoints); T26 after its ECO -26.5 ps FF on one scan path | release sign-off; T26 ECO sign-off |
| port-register skew (R6) (estimate) | 44.4 ps | bank: 17.5 / 14.1 / 14.8 ps at SS / TT / FF; top: 50.9 ps at SS, 9 of 2,954 over (48.1 and 45.7 ps at TT and FF, 6 over); T26 after its ECO all within 36.0 ps | release sign-off; T26 ECO sign-off |
| clock-pin slew at TT | 60 ps | bank: 50.9 ps; top: 121.6 ps on 3 `reg_clk` pins of the register bridge, all `clk` pins within | release sign-off |
| slew at every pin | 320 ps | bank: met; top: 239 pins over at SS (worst 622.3 ps, on ECO slew buffers' inputs); T26 after its ECO 188 pins | release sign-off; T26 ECO |
| SLVT share | at most 28% | bank 0.4%, top 5.4% (6,287 of 115,571 standard cells) | release, `scripts/slvt_share.tcl` |
| idle standard-cell power | at most 15% of workload | 13.9% (35.71 of 256.65 mW, clock tree included) | release, `scripts/idle_power.py` of commit d662fb5 (the release commit's script stops at 93.3% annotation) |
| static IR drop | 3% (1% bank, 2% top) | bank 0.395% VDD, 0.427% VSS; top 1.285% VDD, 1.283% VSS | release sign-off |
| IR drop of both levels added | 3% | 1.679% VDD, 1.710% VSS | release, `scripts/ir_split.py` |
| scan shift through every chain | no wrong bit | 31 top chains with the banks' chains, 52,321 scan flops, 0 wrong | release, `scripts/scan_shift.py` |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; slack, clocks and electrical open; record fails against T21's figures | release |
| bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS | release; S12 (`--record`) |
| mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 17 of 20, bank 26 of 30 and 17 of 20 (survivors in run record *Bench, coverage and mutants on the RTL*) | release sign-off |
| coverage of lines and branches | 90% | top 99.2% and 98.0%, bank 98.3% and 95.0% | release sign-off |

The top's own logic is more than three times the first estimate, and the estimate was corrected to
about 60,000 cells (the locked cells ceiling is 120,000). Its flops are set by the function: the
stored routing of a block (5,376 flops, because every strip is ranked again from it), the 2,253-bit
collection register at the east end, the read relays (2,264), the write relays (2,309), the four
290-bit crossbar words, the lane buffers and the two segment-table buffers, 22,812 flops in all.
Nothing was added or left out to reach a size.

## Using the repository

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Rumur (Debian package `rumur`) and the sign-off
command `signoff`, which is the project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the bank through global placement with its floorplan checks, the top's floorplan with its check (banks, ports, spine, stage regions), and `signoff run --early` on both levels |
| `make model` | the two Murphi models of the ordering protocol (outside CI) |
| `make -j3 -k signoff FLOW_CORES=14 TOP_CORES=12` | every level rebuilt as far as the flow goes, the whole `signoff run` of each level (each run's exit status in build/signoff/status) and the project's own checks, the IR split after both runs (five hours from a clean checkout before Revision 1, run T21; about 12 h 40 min for release 1.0 with the top's ECO) |
| `make bank-place`, `bank-cts`, `bank-route`, `bank-final`, `bank-views` | the bank partition, stage by stage |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-views` | the top level, stage by stage (detailed route takes about 3 hours on 7 threads and 33 GB; T26's took 31 GB on 8 threads); `top-eco` is the timing ECO on the routed database: an edit session (`eco_timing.tcl`, setting `ECO_EDIT_ONLY=1` stops it after the edits) and a whole detailed route from its guides in a session of its own (`eco_route.tcl`, about 1.6 hours on 12 threads and 37 GB; `ECO_ROUTE=incremental` keeps unchanged wires, which failed on T26) |
| `make top-ir-probe` | static IR estimate of the placed top with sign-off's resistances, for comparing grids (not a sign-off figure) |
| `make checks` | flat timing, idle power ratio and IR split on the routed levels |
| `scripts/fourstate_reset.sh` | four-state reset simulation of the RTL in Icarus |
| `scripts/scan_shift.py ODB` | scan shift simulation through every chain of a placed database |
| `scripts/slvt_share.tcl ODB` | SLVT share of a placed or routed database |
| `make pin-order` | the pin order of both levels from their final databases into doc/pins/ |
| `make port-budgets` | each port group's worst setup and hold slack on both levels' final databases, one OpenSTA session a corner and mode (the integration notes' budget tables) |
| `scripts/floorplan_figures.tcl` | the floorplan record's outlines, pin slots, bus wire by layer and clock-tree make-up from a routed top (`FIG_ODB=... FIG_RUN=... openroad -no_init -exit scripts/floorplan_figures.tcl`) |
| `make handoff` | both levels' views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) and the assembled GDS in build/handoff/ (`HANDOFF_BUILD=DIR` gathers from another finished build, as for release 1.0) |

`make ci` passed from a clean clone with an empty HOME at commits dff6d9e, ac32737, c84b646 and
92e2a25 (every check passed, the lock check being N/A in a clone, which holds no locked limits, about
20 minutes each); on c84b646 coverage was 99.2% of lines and 98.0% of branches and mutants 30 of 30
and 18 of 20. `.ci/run` passed on a clean clone with an empty HOME on 8fed4cd (19 minutes) and on
6101970 (24 minutes, beside the release's `--release` sign-off).
Each flow stage keeps a list of its inputs' digests, by name within the checkout, and runs again
only when their content changes, so a checkout at another path reuses the stages. `build/` is where
every result goes. It is never committed.

## Documents

- `doc/specification.rst`: the design, with its pipeline, memories, half ownership, resets, clocking,
  floorplan, power grid and budgets.
- `doc/interface.rst`: every port and register, with the outcome wherever requests meet.
- `doc/integration.rst`: partition budgets, pin order and hand-off views.
- `doc/floorplan.rst`: the floorplan record of release 1.0 (Revision 1), with T26 beside it.
- `doc/pins/`: the pin order of each level, generated from its final database.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something, among them *Release 1.0
  run*. `runs/signoff.csv` is written by `signoff run --record` and is not edited by hand.

## RTL freeze

The RTL was frozen at commit bc5ee80 (the RTL of runs T18 to T21). Every RTL change since then
names its reason in its commit message: run T21's sign-off report for Revision 1's lanes, write
relays and read relays (classes rank and lanes, write buses, read return), design review R13 for
the table read guard, trial T22's global route for the table word register beside the segment
table and the west copy of the request register (design review R19), trial T24's global route for
the registered write match, the scan sample, the overflow relays, the fill table copy, the clip
register and the per-bank control copies (trials T25 and T26), and trial T26's tree stage for the
buffer write flags (commit be554f8, not yet through the flow; the drop counters' reset register of
the same commit was taken out again after trial T28). On the release's RTL the top's sign-off
passes the bench (16 items, 12 runs), coverage (99.2% of lines, 98.0% of branches) and mutants (30
of 30 and 17 of 20, the three control survivors analysed in the run record *Bench, coverage and
mutants on the RTL*), and the four-state reset simulation passes. Both protocol models pass on this
RTL (protocol runs M5 and M6: half ownership 296,329 states in 2 s, write pipeline 474,601 states in
91 s and 110 s).

## What is closed and what is open

Closed in this state:

- specification, interface, review table (R1 to R21) and the reference model with its cases,
- the protocol models, the write pipeline model with the write relay (474,601 states),
- the full RTL of Revision 1 at full size, the twelve bench runs, coverage and mutants in CI,
- the bank partition from RTL to GDS and its ECO, signed off (SIGNOFF PASS in run S12 and in release
  1.0, with and without `--release`), its timing through the memories an estimate,
- release 1.0's `make -j3 -k signoff` from a clean checkout, end to end: both levels to GDS and views,
  both whole sign-off runs, the project's own checks and the IR split,
- the hand-off folder built by `make handoff` from the release build (24 files, assembled GDS
  checked against the bank's), the pin order, port budgets and floorplan record from the same run,
- the scan shift through every chain of a Revision 1 top (release 1.0, 52,321 scan flops),
- stage stamps by content, so that another checkout path reuses the stages.

Open, each with its figure in `signoff/pending` (the timing figures are estimates):

- the top's setup: -192.7 ps at SS on 1,145 endpoints in release 1.0 (TNS -62.8 ns), led by the
  injection fields into `u_bank0` through an ECO slew buffer beside the bank pin, then the rank
  unit, the lane heads and the segment scan. The best routed top, T26 after its ECO, reached -134.3
  ps on 436 endpoints. The causes are the placement of the rank loop, lane heads and half control,
  which varies by up to 90 ps between placements, and the ECO's slew buffers at the far end of long
  wires; the halfway buffers of commit d552a9b are edited into the release layout (T32) but not
  routed;
- the top's hold: -19.2 ps at FF on 7 endpoints (the segment scan's clipped count into the table
  buffer) and -1.7 ps at SS on a scan path, in release 1.0; the ECO's hold cells are placed before
  the new route, which then lengthens or shortens the paths they were sized for;
- the top's clocks: 9 of 2,954 port registers up to 50.9 ps from the mean against 44.4 ps, and 121.6
  ps of clock slew on three `reg_clk` pins against 60 ps, in release 1.0 (T26 after its ECO passed).
  The slew comes from one ECO clock-slew buffer placed at the centre of pins 166 um apart; the ECO
  script now gives each group within 20 um its own buffer (edit-only trial T33, not yet routed);
- electrical: 239 pins over the 320 ps slew limit at SS in release 1.0 (worst 622.3 ps on an ECO slew
  buffer's input), 188 in T26 after its ECO;
- the record: `runs/signoff.csv` holds the top's figures of T21, so the top's record check fails
  until a whole run of its own is made with `--record` on the release layout (about 2.5 hours);
- flat timing: setup -202.7 ps, hold -1.7 / -19.2 ps and port-register skew 78.1 / 67.5 ps at SS /
  FF on release 1.0 with both levels' parasitics stitched (the write relays' payload registers late);
- the clock-tree targets of the closure plan are only partly met: the top's mean insertion is 844.0
  ps at SS (T21's tree 955 ps), and the spread of its registers is 148 ps (777.4 to 925.5 ps);
- the spine's height (214 um) rests on a wire count; the segment scan, table buffers and histograms
  have no region (design review R14).

The mutant run once stopped with "Text file busy" while starting a bench run of its own, and passed
when run again with nothing changed. This is noted here because CI may show it.

The SDC sets no clock-path transition limit, so no clock-slew script of the project's own is needed;
sign-off's clocks check measures clock-pin slew.
