Bench, coverage and mutants on the RTL
======================================

``signoff run signoff/disp_top.toml --only mutants,coverage`` on the first passing bench:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 25 s
   FAIL  mutants      1 of 2 items passed, 342 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The survivors showed what the bench did not reach: map-only injections that must leave the data
exact, single injections with a second index given, map indices with bit 5 set, four writes to one
bank in one cycle at the queue limit, each DROP_COUNT cleared by its own write, and a reset with
``test_mode`` at 1. The bench gained those checks, written from the specification, and the second run
gave:

.. list-table::
   :header-rows: 1

   * - run
     - general mutants
     - control mutants
     - bench time
   * - first
     - 23 of 30
     - passed
     - 2.6 s
   * - second
     - 29 of 30
     - 17 of 20
     - 6.5 s

Survivors of the second run and why no port shows them:

* ``disp_rank.sv``, ``b_one`` stuck at 1 for one bank when lane 1 goes first: it adds a phantom write to
  one occupancy copy, which slows acceptance (strip_cycles 74.97 to 76.22) but keeps every slot right.
  The interface fixes no exact accept cycle, so no check at the ports pins it.
* ``disp_segment_scan.sv``, reset value of ``load_pending``: the state it guards was not reached in any
  of the twelve runs.
* ``disp_bank.sv``, ``request_valid`` not reset: a stray read in the first cycle of a core reset
  reaches only the memory's output register, which the next read overwrites.
* ``disp_rank.sv``, pointer clock-gate enable under reset: every strip after a reset follows a table
  load, which reloads the pointers before they are used.

Survivors after the top's timing changes
----------------------------------------

The mutants run on the RTL with limits copied at the scan start and the thermometer landing timer
left four survivors:

.. code-block:: text

   note: survivor 26 (all): rtl/disp_rank.sv:197: u_rank.second_write[10] stuck at 1 in 'second_write[1 - order][0][bank] | second_write[1 - order][1][bank]', in the logic of u_rank.g_fit[1].g_bank[2].b_one
   note: survivor 92 (control): rtl/disp_segment_scan.sv:68: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_segment_scan.load_pending
   note: survivor 100 (control): rtl/disp_rank.sv:412: u_registers.g_drop[0].u_counter.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_rank.g_pointer[4].row_state
   note: survivor 109 (control): rtl/disp_bank.sv:95: u_bank3.bank_rst_n stuck at 1 in 'if (!bank_rst_n) begin', in the logic of u_bank3.request_valid

In the mutated netlist, 92 holds ``load_pending`` at 0 in every cycle, 100 never resets
``row_state`` of expert 4, and 109 lets bank 3's ``request_valid`` follow ``rq_valid`` through a
core reset. We applied each change by hand to a scratch copy of the RTL and ran the twelve runs on it.

Mutant 26 adds a write to bank 2's occupancy copy in every two-token cycle in which lane 1 goes
first. Every slot stays right, but bank 2's copy runs high, so the half lands late and some token
pairs are split. The specification fixes the accept rule and the landing edge, so the bench now
replays the rank and accept rules on the beats as the lanes took them, and checks for every strip of
every run that ``rd_req_ready`` rises exactly in cycle t + 4 + M, or in the cycle after the previous
half's release. Here t is the cycle in which the strip's last token is taken and M the largest
occupancy copy after it. On the RTL the check holds for all 589 strips that the twelve runs land,
and for 111 further runs (seeds 40 to 51, random initial state). The same_expert run also gained a
block whose strips end with lane 1 going first (lane 1 three cycles late at beat 48). With the
mutant, each of its strips becomes readable two cycles late.

Mutant 92 never sets the flag that holds a finished segment table until both lane buffers are
empty. No sender can reach that case. A block's scan starts only after lane 1's 64th routing beat,
which comes at least 64 cycles after lane 1's last strip beat. By then the lane buffers, which hold
at most two beats each, have long been drained, because a token waits for queue room for at most two
cycles. A count of that case on the DUT's internal signals, in a scratch copy of the bench, found it
zero times in the twelve runs and in 90 further seeded runs.

Mutant 100 keeps expert 4's row pointer through a core reset. After a reset the lanes expect a
routing phase, and the rank unit reloads every pointer when the block's table is loaded, before the
first strip token reaches a lane head. The value kept through the reset is never used. The resets
run reaches the mutant (the pointer is non-zero during a reset), but no port can show it.

Mutant 109 lets bank 3 perform a row read or release that is in the request register when the banks'
pin registers go low. It acts one cycle later, while the bank's capture stage and valid flags are
held in reset. Only the memories' output registers change, and the next read overwrites them
before they are used. The interface says that such a request is lost with the reset. The resets run
now presents one row read, then one release, in each of the five cycles from the fall of ``rst_n``
until the ready outputs fall. It checks that each is accepted, that no response comes, that both
halves are FREE afterwards and that the next block reads right. The request of the fourth cycle
reaches the mutant, which still survives, because no port can show it.

.. list-table::
   :header-rows: 1

   * - mutant
     - result
     - check
   * - 26
     - caught by same_expert, capacity, protocol and strip_end
     - landing rule, and the lane-1-first block of same_expert
   * - 92
     - survives, state never reached
     - none possible at the ports
   * - 100
     - survives, value never used
     - none possible at the ports
   * - 109
     - survives, no output uses the stray read
     - reset-window requests in the resets run reach it

The twelve runs take 5.6 s in sign-off (``rtl_simulation_s``). ``strip_cycles`` stays at 74.97 and
``read_latency`` at 6. The sign-off run that followed gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 32 s
   PASS  mutants      2 of 2 items passed, 355 s
         note: survivor 92 (control): rtl/disp_segment_scan.sv:68: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_segment_scan.load_pending
         note: survivor 100 (control): rtl/disp_rank.sv:412: u_registers.g_drop[0].u_counter.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_rank.g_pointer[4].row_state
         note: survivor 109 (control): rtl/disp_bank.sv:95: u_bank3.bank_rst_n stuck at 1 in 'if (!bank_rst_n) begin', in the logic of u_bank3.request_valid

That is 30 of 30 general mutants (before 29) and 17 of 20 control mutants. Gate-level runs were not
made here.

After the reset copies and the read control's registered selects
------------------------------------------------------------------

``signoff run signoff/disp_top.toml --only mutants`` on commit 9e7087f (one second-stage core reset register per unit, and the collection selects and enable set a
cycle ahead) caught 30 of 30 mutants over all modules and 18 of 20 in control logic. The two
survivors are mutants 92 and 100, analysed above; the draw has no mutant in the changed lines that
survived.

Clipping at large capacities
----------------------------

``signoff run signoff/disp_top.toml --only mutants`` on commit 2d29976 left one general survivor
beside the two control survivors analysed above (numbered 93 and 109 in this draw, while the tool now
sets aside mutant 100 by its rule):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 586 s
         note: survivor 18 (all): rtl/disp_segment_scan.sv:143: u_segment_scan.held_limit[44] stuck at 0 in 'over ? held_limit[expert] : total[expert]', in the logic of u_segment_scan.clip_count (Yosys's $mux, pin B, bit 4 of 8)

The mutant clears the 16 bit of expert 5's capacity where the scan takes the capacity as the clipped
count. The capacity run clipped every expert at 1 to 6, and expert 5 at random capacities in the
mixed blocks, but never at a capacity with that bit set. Clipping at 64 or more takes more than 64
assignments to one expert out of the 256 of a block, so only experts 0 and 3 of the worked example
(45 and 100) had been clipped that high.

The capacity run now sends sixteen more blocks of one strip each. Every token of block i names
experts 2i and 2i + 1, which gives each of them 128 assignments, and expert e is clipped at
127 - (e mod 8). Every capacity from 120 to 127 has the bits of 8 to 64 set, so together with the
small capacities each expert is clipped at a capacity with each bit from 1 to 64 set, and the padding
of these segments takes every value from 0 to 7 slots. The bench's model checks the table, all 64
rows with their padding zeros, and the drop counts, as for every other block. Only the block's own
two experts have assignments, so each CAPACITY register is written once ahead of its two blocks, and
the run does not wait for a block to start before the next write.

We applied the mutant by hand to a scratch copy of the RTL. The old bench passed all twelve runs on
it. The new capacity run failed with 34 errors, the first of them:

.. code-block:: text

   error: capacity cycle 10995: table response (request of cycle 10988, strip 42 = block 23 strip 0): word 5 is 0410066a, expected 0410067a

That is a clipped count of 106 instead of 122, and rows 29 and 30 of the block then read as zeros.
On the same scratch copy we cleared each bit of each expert's capacity in that select in turn (256
cases) and ran the capacity run alone. The old run caught 102 of them and the new one 224. The 32
left are bit 7 of every expert. A count never exceeds 128 and a capacity above 128 is taken as 128,
so that bit never limits a clipped count, and no input can show it there.

.. list-table::
   :header-rows: 1

   * - bench
     - general mutants
     - control mutants
     - capacity run
     - twelve runs, one core
   * - before
     - 29 of 30
     - 18 of 20
     - 13,861 cycles, 0.21 s
     - 4.7 s
   * - after
     - 30 of 30
     - 18 of 20
     - 16,028 cycles, 0.25 s
     - 4.7 s

The sign-off run on the new bench gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  mutants      2 of 2 items passed, 571 s
         note: survivor 93 (control): rtl/disp_segment_scan.sv:79: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_segment_scan.load_pending
         note: survivor 109 (control): rtl/disp_bank.sv:95: u_bank3.bank_rst_n stuck at 1 in 'if (!bank_rst_n) begin', in the logic of u_bank3.request_valid

Coverage stands at 99.2% of lines and 98.0% of branches. Sign-off's ``rtl_simulation_s`` gave 6.4 s
against 8.4 s before, a difference that follows the machine's load, so the table gives the runs timed
one after another on one core. Gate-level runs were not made.
