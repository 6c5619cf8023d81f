# bandoneon-disp

bandoneon-disp is the token dispatch permuter of a mixture-of-experts inference accelerator. It takes
the tokens of one expert cluster from two input lanes, counts each block's routing, clips every
expert's count at its programmed capacity, pads each expert's segment to whole groups of eight slots,
and writes each token's 256-bit strip into the slots of its two experts. The slots are interleaved
over eight bank partitions (`disp_bank`, two 64x256 data halves and one 128x64 map each), so that an
expert engine reads one row group of 2,048 bits plus map per request. The design is built in ASAP7 at
1.125 GHz (888 ps) as eight hardened copies of `disp_bank` around a top-level spine (`disp_top`), with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed top, run T26](doc/images/disp_top_route_t26.png)

The last routed top, trial T26 (commit 70fd1e0, Revision 1; die 601.1 x 392.0 um, see
runs/top_revision1.rst): cells by unit from its final database, the eight banks above and below the
spine, the lane ports and histograms at the west end and the collection register at the east edge.

**The design is not signed off.** The bank partition is signed off: its whole sign-off run ends
SIGNOFF PASS on its ECO database, last in run S12 on the Revision 1 RTL and on views that carry its
input pins' slew limit (figures in `runs/signoff.csv`). The top is not. Its last whole sign-off run,
on run T21 before Revision 1, ended SIGNOFF FAIL on timing, clocks and electrical (setup -467.1 ps at
SS, hold -148.2 ps, port registers 127.7 ps from the mean). Revision 1's first routed layout, trial
T26, routed with no violation and times at -116.6 ps setup at SS (TNS -27.5 ns) and -37.2 ps hold in
the flow's own final report, with 941 pins over the 320 ps slew limit; these rows stand in
`signoff/pending`. The top's timing ECO (`make top-eco`) on routed T26 (runs/top_revision1.rst,
"ECO on T26, fifth round") edits the routed database and routes the whole top again from the edit
session's guides, with no violation: at sign-off setup is -134.3 ps at SS on 436 of 63,087
endpoints (TNS -6.1 ns, from -116.6 ps on 1,202 endpoints and -27.8 ns), hold misses only on one
scan path of the register bridge (-26.5 ps at FF), 188 pins remain over the slew limit (927 before),
and sign-off's clocks check passes (port registers within 36 ps of the clock's mean). Its worst path
runs through one of its own slew buffers, placed beside a bank pin at the end of a long wire; the
ECO now puts such buffers halfway (not yet run). Its incremental route had failed four times
(records, rounds two to four).

Release 1.0 is not declared. Its `make -j3 -k signoff` from a clean checkout of commit 3c6f9f6 with
an empty build folder started on 2026-12-26 at 18:21 UTC; the bank's whole sign-off in it ended
SIGNOFF PASS (29 checks, setup +3.3 ps and hold +7.8 ps, as in S12). The run was resumed from its
finished stages at 21:59; its top routed with no violation at -168.4 ps setup at SS (hold -40.7 ps)
in the flow's final report; after its timing ECO (routed again with no violation) the flow's report
gives setup -192.7 ps at SS (TNS -62.2 ns) and hold -4.8 / -19.2 ps at SS / FF, and its views and
sign-off were still to come when this state was written (runs/release.rst). A Revision 1 top with its ECO takes longer than one working session
(placement about 70 minutes, detailed route about 2.4 hours, the ECO's route about 1.6 hours, the
top's sign-off about 70 minutes), so the run continues from its finished stages.

Revision 1 changes the design at those causes (doc/design_review.rst, R9 to R21): lane buffers at the
spine's centre on credits, a write relay in each spine half, a read relay for each bank (the read
latency is now 7 cycles, the limit), the stage registers fixed in regions of the floorplan, a 214 um
spine, fifteen top scan chains and a clock tree with the clock-gate copies at its leaves. Its RTL
passes the bench (12 runs, with checks for the latency, the landing, the credit loop and every word),
coverage, mutants and both protocol models. Five placements of it reached the global route (trials
T22 to T26, runs/top_revision1.rst). The best, T26 (commit 70fd1e0, whose RTL adds enables from flops,
a registered clip, a fill table copy and per-bank control copies to T24's, with the clock tree held
out of repair): setup -84.7 ps after the global route's repair (TNS -16 ns; T24 -139.2 ps and -77 ns,
T21's global route -237.5 ps and -589 ns), hold -23.0 ps with 4,236 hold buffers, 6 units of
overflow. T26 is the first Revision 1 layout sent to detailed routing, at -84.7 ps against the -30 ps
that the closure plan asks for before routing, to measure the routed correlation. Trials T29 and T30
(branches rev1-t29 and rev1-t30) reached the global route at -156.1 and -107.6 ps after repair: the
inject relay and a bit-by-bit order of the lane buffers' and crossbar's flops fixed their classes
(the crossbar from 778 failing endpoints at -185.3 ps to 115 at -67.8 ps), while the rank loop's
placement varied by some 90 ps between runs. Trial T31 (branch rev1-t31, T30 with the read pointer
copies left to the placer and T28's column reset regions taken out) reached -144.0 ps after the
global route's repair. None of the three beats T26, whose placement of the rank loop and the half
control was the best so far, so none was routed.

## Targets and results

| target | limit | measured | where |
|---|---|---|---|
| strip of 128 tokens, uniform top-2 routing | at most 80 cycles | 75.22 cycles | bench workload run, `bench_strip_cycles` (Revision 1 RTL, bank run S12) |
| read latency, request to data, every bank | at most 7 cycles | 7 cycles, equal for all banks and ops | bench, `bench_read_latency`, with a per-bank check |
| pointer advance in one cycle | 2 | 2 (a strip on two experts takes 64 to 65 cycles) | bench same_expert run |
| cells per partition (estimate) | about 21,000 | 21,087 synthesized, 24,108 placed, at queue depth 5 | bank run F4 |
| cells of the top's own logic (estimate) | about 60,000 (corrected from 19,000) | 66,311 synthesized, 85,127 at the global route with the tree and repair buffers (T22) | top trial T22 |
| partition utilization at start | 53% | 53.1% | bank runs B4 and F4, `check_floorplan` |
| partition die area | 11,500 to 12,100 um2 | 11,816.1 um2 | bank run S12 |
| setup at SS, 888 ps, with OCV | 0 | bank: +3.3 ps at sign-off; top routed (T21, before Revision 1): -467.1 ps; Revision 1 routed: -116.6 ps on 1,202 endpoints at sign-off (T26; -84.7 ps at its global route after repair), after the top's ECO -134.3 ps on 436 endpoints, TNS -6.1 ns | bank runs S12 and the release run, top runs T21, T26 and T26 ECO (sign-off) |
| hold at SS and FF | 0 | bank: +7.8 ps at sign-off; top routed (T21): -148.2 ps SS, -120.3 ps FF; Revision 1 routed: -20.5 ps SS, -27.0 ps FF at sign-off (T26), after the top's ECO -6.5 ps SS and -26.5 ps FF on one scan path (6 endpoints) | bank run S12, top runs T21, T26 and T26 ECO (sign-off) |
| port-register skew (R6) | 44.4 ps | bank: 26.4 / 20.1 / 16.0 ps at SS / TT / FF; top routed (T21): 127.7 ps, 291 of 3,597 over; Revision 1 routed (T26): 108.2 ps at SS on one register of 2,954 (a new copy of the east request valid), all others within; after the top's ECO all 2,954 within -35.8 to +36.0 ps at SS and -33.3 to +32.5 ps at FF (flow's report) | bank run S2, top runs T21, T26 (sign-off) and T26 ECO (flow) |
| SLVT share | at most 28% | bank routed: 0.4%; top routed: 3.2% (T21), 4.4% (T26, 4,945 of 112,762 standard cells) | `scripts/slvt_share.tcl` on runs S11, T21 and T26 |
| idle standard-cell power | at most 15% of workload | routed top T21: 14.6% (34.41 of 236.29 mW, clock tree included); Revision 1 after the top's ECO: 13.9% (35.48 of 255.82 mW) | `scripts/idle_power.py` on runs T21 and T26 ECO |
| static IR drop | 3% (1% bank, 2% top) | bank: 0.39% VDD, 0.43% VSS; top routed: 1.29% | bank run S2, top run T21 |
| IR drop of both levels added | 3% | 1.683% VDD, 1.714% VSS | `scripts/ir_split.py` on runs S11 and T21 |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL, not signed off: 25 checks pass; slack, clocks and electrical open | top run T21 |
| bank sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; 29 in the release run's `make signoff` from a clean checkout (commit 3c6f9f6) | bank run S12 (`--record`) on the Revision 1 RTL, release run |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (two control survivors that no port shows, see runs/bench_mutants.rst) | `signoff run ... --only mutants` on the RTL of trial T26 with the capacity run's large clips |
| coverage of lines and branches | 90% | 99.2% of lines, 98.0% of branches | `signoff run ... --only coverage` on the RTL of trial T26 |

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
| `make -j3 -k signoff FLOW_CORES=14 TOP_CORES=12` | every level rebuilt as far as the flow goes, the whole `signoff run` of each level (each run's exit status in build/signoff/status) and the project's own checks, the IR split after both runs (five hours from a clean checkout before Revision 1, run T21; Revision 1 with the top's ECO takes longer, about 10 hours by its stages) |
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
| `make handoff` | both levels' views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) and the assembled GDS in build/handoff/ |

`make ci` passed from a clean clone with an empty HOME at commits dff6d9e, ac32737, c84b646 and
92e2a25 (every check passed, the lock check being N/A outside the project's own workspace, about 20
minutes each); on c84b646 coverage was 99.2% of lines and 98.0% of branches and mutants 30 of 30 and
18 of 20.
Each flow stage keeps a list of its inputs' digests, by name within the checkout, and runs again
only when their content changes, so a checkout at another path reuses the stages. `build/` is where
every result goes. It is never committed.

## Documents

- `doc/specification.rst`: the design, with its pipeline, memories, half ownership, resets, clocking,
  floorplan, power grid and budgets.
- `doc/interface.rst`: every port and register, with the outcome wherever requests meet.
- `doc/integration.rst`: partition budgets, pin order and hand-off views.
- `doc/floorplan.rst`: the floorplan record of the last routed top (run T21), with the revision under way.
- `doc/pins/`: the pin order of each level, generated from its final database.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## RTL freeze

The RTL was frozen at commit bc5ee80 (the RTL of runs T18 to T21). Every RTL change since then
names its reason in its commit message: run T21's sign-off report for Revision 1's lanes, write
relays and read relays (classes rank and lanes, write buses, read return), design review R13 for
the table read guard, trial T22's global route for the table word register beside the segment
table and the west copy of the request register (design review R19), trial T24's global route for
the registered write match, the scan sample, the overflow relays, the fill table copy, the clip
register and the per-bank control copies (trials T25 and T26), and trial T26's tree stage for the
buffer write flags (commit be554f8, not yet through the flow; the drop counters' reset register of
the same commit was taken out again after trial T28). On the RTL of this state the bench passes 12 of 12 runs, coverage is 99.2% of lines and
98.0% of branches, mutants 30 of 30 and 18 of 20 are caught, and the four-state reset simulation
passes. Both protocol models pass on this state (make model: half ownership 296,329 states in 2 s, write
pipeline 474,601 states in 97 s).

## What is closed and what is open

Closed in this state:

- specification, interface, review table (R1 to R21) and the reference model with its cases,
- the protocol models, the write pipeline model with the write relay (474,601 states, 91 s),
- the full RTL of Revision 1 at full size, the twelve bench runs, coverage and mutants in CI,
- the bank partition from RTL to GDS and its ECO, with every sign-off check passing (run S12),
- `make -j3 -k signoff` from a clean checkout, end to end, on the design before Revision 1 (runs S11
  and T21, 5 h 1 min): both levels to GDS and views, both whole sign-off runs and every own check,
- the hand-off targets (`make handoff`, `make pin-order`, `make port-budgets`), the integration notes
  and the floorplan record, written from the bank of S12 and the top of T26 after its ECO; release
  1.0's run replaces their figures,
- stage stamps by content, so that another checkout path reuses the stages.

Open, each with its figure in `signoff/pending` (the top's rows give run T21, the last whole top
sign-off, and T26 after its ECO, the last measured layout):

- the top's timing. T21 (before Revision 1): setup -467.1 ps at SS, rd_data outputs -434.5 ps, hold
  -148.2 ps at SS and -120.3 ps at FF. Revision 1 at the global route (trial T26): setup -191.2 ps
  before repair and -84.7 ps after three rounds (TNS -16 ns), hold -23.0 ps with 39 endpoints that
  have no setup slack. What leads after repair: the half control's release path from
  ``rd_req_valid`` (-84.7 ps, design review R16, open because moving the release to the E0 register
  shifts the refill by one cycle at the ports), the lane phases from ``lane0_valid`` (-69.2 ps, on
  port registers that stand 87.7 ps before the clock's mean), the lane heads (-66.6 ps), the bank
  pins' reset and injection fields (-62.9 ps; the inject relay of trials T29 and T30 takes the
  injection fields to -15.7 ps), the segment scan (-51.7 ps) and the rank loop (-38.8 ps, and up to
  -126.2 ps in T29, whose loop was placed worse). T30's bit order fixes the crossbar class that
  led routed T26; T29 to T31 (-156.1, -107.6 and -144.0 ps after repair) are not routed, since the
  placement of the rank loop, the lane heads and the half control, which are left to the placer,
  moves their slack by up to 90 ps from run to run;
- the top's timing ECO (`make top-eco`): on routed T26 its edit session takes setup from -116.6 to
  -33.5 ps at SS before the new nets' parasitics (446 slew buffers, 167 delay cells, 1,551 faster
  cells, 19 clock buffers on 17 early port registers, 8 for clock slew). Routed again as a whole
  (no violation), T26 measures at sign-off -134.3 ps setup at SS on 436 endpoints (TNS -6.1 ns):
  the injection fields to u_bank0 through a slew buffer beside the bank pin (-134.3 and -99.2 ps),
  then the crossbar from lane 1's read pointer (-93.5 ps); what its edits left before the route
  was the rank loop (-33.5 ps), where clock skew and OCV between the lane head and pointer registers
  cost 62 ps. A second round on the routed ECO database (`ECO_FROM=eco ECO_PREFIX=eco2`) and the
  halfway slew buffers are not yet run;
- the top's clocks: 127.7 ps port-register skew in T21 (291 registers over); routed T26 at sign-off:
  one register of 2,954 over (``u_read_control.east_request_valid[2]``, 108.2 ps before the mean at
  SS) and four reg_clk pins over the 60 ps clock slew at TT, both handled by the ECO's clock buffers;
  after its route sign-off's clocks check passes on T26 (port registers within 36 ps of the mean in
  the flow's report), and its pending row was removed; the release run measures its own layout;
- electrical: 2,250 slew pins at SS in T21, 927 in routed T26 (worst 540.1 ps), 188 after the ECO
  (worst 629.9 ps, on the ECO's own slew buffers' inputs); T26's fifteen top scan outputs have no
  port buffer (fixed in the placement script, which the release run uses);
- flat timing fails with the above (T21: setup -452.1 ps, hold -165.3 ps, port skew 144.9 ps; T26
  after the ECO, both levels' parasitics stitched into one SPEF: setup -146.1 ps, hold -12.3 ps at SS
  and -26.5 ps at FF on the top's own paths, port-register skew 65.0 ps at SS on the write relays'
  payload registers); an earlier reading that left the bank side of the boundary nets without
  parasitics had shown false hold misses into the read relays;
- the idle power ratio passes on Revision 1 (13.9% on T26 after the ECO, with the leaf copies of the
  clock gates given their enable register's duty; the SLVT share of routed T26 is 4.4%, and the ECO's
  edits take it to 5.0%);
- release 1.0: its `make signoff` from a clean checkout (commit 3c6f9f6) is under way (above); the
  pin order, integration notes and floorplan record give the bank of S12 and the top of T26 after
  its ECO until it ends, and the hand-off folder is built from its results;
- the spine's height (214 um) rests on a wire count; the segment scan, table buffers and histograms
  have no region (design review R14).

Passed on the routed T21 at its whole sign-off inside `make signoff`: size, placement, bench, design,
equiv, structure, coverage, grid, crossings, gatesim, rtl, macros, mutants, power, parasitics,
corners, lvs (traced, the kit has no LVS deck), ir (1.29%), drc, constrained, exceptions, sdc,
routing, levels and goals. The project's own checks on T21 and S11: four-state reset, scan shift
through all chains, SLVT share 3.2% and 0.4%, idle power 14.6% and the IR split (1.71% of 3%) pass;
flat timing fails.

The mutant run once stopped with "Text file busy" while starting a bench run of its own, and passed
when run again with nothing changed. This is noted here because CI may show it.

The SDC sets no clock-path transition limit, so no clock-slew script of the project's own is needed;
sign-off's clocks check measures clock-pin slew.
