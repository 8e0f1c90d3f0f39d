Dolerite-FLA surviving mutants
==============================

The sign-off mutant check (``signoff run signoff/NAME.toml --only mutants``)
draws 30 mutants over all modules of a level and 20 more in control logic, and
the benches must catch 26 and 14 of them. On the frozen RTL five mutants
survive the top's bench and the stack's port bench. We number them as the
command's ``mutants/mutants.csv`` does, for signoff 1.6d with its default seed
on the RTL of commit 06c44c5. The draw follows each expression's text, so an
edit elsewhere seldom renumbers them.

Three of the five change no output that the design reads, and we show this
with a proof and the reads of the enclosing module. The other two change what
the stack or a lane sends, in ways that *Dolerite-FLA interface* leaves free,
so they are neither equivalent nor caught, and they stay survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 36 24 30

   * - mutant
     - change
     - outcome
     - shown by
   * - stack 4
     - ``fla_stack_pop_scheduler.sv:181``, quarter 2's ``found_q`` loses its
       reset
     - equivalent where ``fla_stack`` reads the scheduler
     - proof ``stack_4``, and the reads below
   * - lane 4
     - ``fla_lane_head_cache.sv:198``, ``pop_pool`` resets to 2, not 0
     - equivalent at the top's ports; differs at the lane's ``pop_pool``
       only while ``pop_valid`` is low
     - proof ``lane_4``, and the reads below
   * - top 105
     - ``fla_stack.sv:341``, group 1's bank read without ``pop_valid``
     - equivalent at the stack's ports; idle reads of the group 1 banks
     - proofs ``top_105_groups`` and ``top_105_pop_group``, and the
       argument below
   * - stack 109
     - ``fla_stack_order.sv:75``, ``refresh`` resets to 4, not 0
     - survives: ``lane_order`` differs, within the freedom of the
       specification
     - bounded check by hand, a difference within 4 cycles of a reset
   * - top 101
     - ``fla_lane_return.sv:123`` in lane 2, ``rr_q`` never leaves 0
     - survives: the order of pools among a lane's returns differs, which
       the interface leaves free
     - bounded check by hand, a difference within 8 cycles of a reset

Proofs
------

``stack_4`` and ``lane_4`` in ``tb/proofs`` put the original module beside a
copy that ``prove.sh`` makes from the mutant's patch, drive both with the same
free inputs and assert that their outputs agree. The two ``top_105`` proofs
are properties of the original RTL. SymbiYosys runs each with ABC's PDR
engine, which ends with an inductive invariant or a counterexample, so a
pass holds for every input sequence of any length. A proof that ends in any
other way, or a tool that is missing, fails the script.

.. code-block:: text

   tb/proofs/prove.sh                 every proof, work files in build/proofs/NAME
   tb/proofs/prove.sh stack_4         one proof

On commit 440ca42 every proof passes (times on a shared machine):

========================= ======================================= ===========
proof                     design                                  time
========================= ======================================= ===========
``stack_4``               scheduler and its mutant                10 s
``lane_4``                head cache and its mutant               55 s
``top_105_groups``        push side alone                         under 1 s
``top_105_pop_group``     scheduler with the pool table           3 s
========================= ======================================= ===========

We checked by hand that each proof can fail. With ``pop_pool`` compared in
every cycle, ``lane_4`` fails at its first step. ``stack_4`` fails at step 2
when a reset may last one cycle. ``top_105_pop_group`` reaches a pop of a
group 1 head, ``top_105_groups`` a push into group 1 beside a pop, and
``stack_4`` a spill start. ``make check-cases`` runs ``stack_4`` on a planted
change (quarter 2's ``found_q`` reset to 1), which must fail, and it does with
a counterexample at step 3.

The proofs are not part of CI or of ``make checks``.

Stack 4: spill search without reset
-----------------------------------

``found_q`` of quarter 2 reloads every cycle from ``found``, the OR of
``spill_candidate[11:8]``, and ``spill_candidate`` is reset. After the second
reset edge the mutant's ``found_q`` is 0, as the original's. Before that it
may hold a candidate from before the reset, which reaches ``best_valid`` (held
in reset) and ``best_pool``, and through it ``pop_pool`` in the cycles when no
pop is valid.

``stack_4`` starts the two copies from any two states, lets ``rst_n`` fall at
any time but holds it low for at least two cycles, and compares from the end
of the first reset:

* ``dequeue``, ``spill_start``, ``pop_valid`` and ``pop_empty`` in every cycle,
* ``dequeue_mask`` when ``dequeue`` is high,
* ``spill_start_pool`` when ``spill_start`` is high,
* ``pop_pool`` and ``pop_lane`` when ``pop_valid`` or ``pop_empty`` is high,
* ``pop_group`` and ``pop_spill`` when ``pop_valid`` is high.

``fla_stack`` reads these outputs only under the same conditions. The pop
queue removes a pool only with ``dequeue`` (``fla_stack_pop_queue.sv``).
``fla_stack_dram.sv`` uses ``spill_start_pool`` only with ``spill_start``
(lines 176, 192 and 427). The pool table and the slot maps take a pop with
``pop_valid`` (``fla_stack.sv`` lines 223 and 263, and ``fetch_pool`` loads
only with ``pop_en``). The read registers take ``pop_pool``, ``pop_lane`` and
``pop_spill`` every cycle, but the fill outputs and the spill entry load them
only when ``read_valid`` or ``read_empty`` is high, which are ``pop_valid`` and
``pop_empty`` a cycle late (lines 368 to 417 and 452). ``pop_pool`` also
selects ``pop_slot``, which addresses the banks, and a bank is enabled for a
read only with ``pop_valid``. The push side reads ``pop_group`` only with
``pop_valid`` (``fla_stack_push.sv`` lines 83 and 97).

The stack never sees a reset of one cycle. ``fla_top_reset_control`` lowers
``stack_rst_n`` only on entering STACK_RESET, which is followed by WALK or by
STACK_RESET again with ``stack_rst_n`` still low, and ``fla_stack`` copies
``rst_n`` once more into ``local_rst_n``. The stack's port bench holds reset
for 6 or 8 cycles. With one-cycle resets allowed, ``stack_4`` fails at step 2:
the mutant can start a spill from a candidate of before the reset.

Lane 4: reset value of the pop pool
-----------------------------------

``pop_pool`` is loaded only in a cycle with ``choose``, in which ``pop_valid``
is loaded with 1. After a reset ``pop_valid`` is 0 and stays 0 until such a
cycle, so the reset value shows only while ``pop_valid`` is low. Nothing in the
head cache reads ``pop_pool``.

The head cache has registers without reset that reach its outputs
(``read_half`` and the two fill entries), so ``lane_4`` starts both copies from
one common state, whatever it is. Resets may come at any time. Every output is
compared in every cycle, ``pop_pool`` only while ``pop_valid`` is high.

``pop_pool`` drives the lane's port of that name directly (``fla_lane.sv``
line 175). The interface gives it no value while ``pop_valid`` is low, and the
top's lane registers load it only with ``pop_valid && pop_ready``
(``fla_top_lane_regs.sv`` lines 130 and 144). The top's ports therefore never
show the mutant.

Top 105: idle reads of bank group 1
-----------------------------------

The original enables a group's banks for a read with ``pop_valid && pop_group
== g``, and the mutant enables group 1 whenever ``pop_group`` is 1. We follow
the difference through ``fla_stack.sv``:

#. It exists only in a cycle with ``pop_valid`` low and ``pop_group`` high.
   There the group 1 banks get ``enable`` and ``addr`` from ``read || write``
   and ``write ? push_addr : pop_slot[7:0]`` (lines 341 to 350), and
   ``write_en`` as before. If the push writes group 1 in that cycle, both
   versions write the same word. If not, the mutant reads ``pop_slot``. The
   macro changes its array only with ``ce_in && we_in``, so the extra read
   changes only the banks' read data, ``bank_data[1]``.
#. ``bank_data`` is read only through ``read_chunk = bank_data[read_group]``
   (line 385), which the fill data register loads with ``read_valid &&
   !read_spill`` (line 411) and the spill entry with ``read_valid &&
   read_spill`` (line 452). ``read_valid`` is ``pop_valid`` a cycle late.
#. A load in cycle t+1 thus follows a pop in cycle t, which reads the group
   ``pop_group`` in both versions, and ``read_group`` is ``pop_slot[8]`` of
   cycle t. Two proofs close the gap. ``top_105_groups`` shows that
   ``fla_stack_push`` never writes the group of a valid pop, for any inputs
   and run state, so the pop's read is never displaced by a write and
   overwrites the read data. ``top_105_pop_group`` shows that a valid pop's
   ``pop_group`` equals ``pop_slot[8]``, with the scheduler and the pool table
   connected as in ``fla_stack`` and the splices and link reads as free
   inputs, from any state after a reset.
#. Every value that a register loads from ``bank_data[1]`` therefore comes
   from a real read of the cycle before, the same in both versions. The
   mutant's idle reads change the group 1 banks' pins and read data only,
   and cost read power.

Stack 109: phase of the key refresh
-----------------------------------

``refresh`` picks the two pools (``{0, refresh}`` and ``{1, refresh}``) whose
keys are added up in a cycle. Reset to 4, it refreshes pools 4 and 12 first
instead of 0 and 8, and stays four cycles out of phase with the original.
Every pool is still refreshed once in eight cycles, so a key is at most 9
cycles old and the sorter's rate is unchanged, which is all that *Dolerite-FLA
specification*, section Fullness order, and the interface fix.

The order itself differs. A bounded check by hand, with the original and the
mutant of ``fla_stack_order`` from one reset and any counts, finds ``order``
different within 4 cycles of the reset, so ``lane_order`` and the picks that
follow it change. A test could only tell the two phases apart if the
specification fixed which pools are refreshed first, and it does not.

Top 101: order among a lane's returns
-------------------------------------

In lane 2's ``fla_lane_return``, the mutant leaves ``rr_q`` at 0, so read-out
always takes the lowest-numbered pool with a full half instead of the next one
after the last pool returned. Each run still holds one pool's full halves, and
with ``ret_ready`` high a lane returns a chunk every 6 cycles while its frees
fill at most one half every 8 cycles, so every full half is still returned.
Only the order of pools among a lane's returns changes. A bounded check by
hand on ``fla_lane_return`` and its mutant finds ``ret_pool`` different
within 8 cycles of a reset. The interface gives no order among pools, so no test
written from it can tell the two apart.
