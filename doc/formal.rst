Schio-FHS formal proofs
=======================

The walker (``fhs_walker``) can take a pop of a list to send while the
builder's descriptor queue is nearly full. It then sets ``head_pending`` and
reads the list's head later, once ``bd_room`` rises. The window never makes
such a pop. It pops a list to send only when ``builder_pop_ok`` was high in
the cycle before, and the builder raises that flag only while its descriptor
queue is empty, so ``bd_room`` is always high at a send pop and
``head_pending`` stays low. Three branches of the walker that test
``head_pending`` cannot be reached, nor can the ``default`` arm of its state
case, because ``state`` only ever takes three of its four codes. The
testbench cannot cover these branches, so we prove them unreachable and
exclude them from the coverage count of sign-off.

Branches
--------

Each branch is turned into the full condition under which its line runs.
That condition includes the conditions of the enclosing branches and the
negated conditions of every earlier branch in the same if/else-if chain.
The property is the negation of that condition, named after the file and
line.

========  ===========================  ==================================================  ================================
Line      Branch                       Condition                                           Property
========  ===========================  ==================================================  ================================
88        ``head_pending ?`` true arm  ``word_ready && head_pending``                      ``branch_not_covered_walker_88``
97        ``head_pending ?`` true arm  ``word_ready && head_pending``                      ``branch_not_covered_walker_97``
135       ``default`` of the state     ``state == 2'd3``                                   ``branch_not_covered_walker_135``
          case
223       ``else if (walk_start)``     ``!(pop && state == STATE_IDLE) && walk_start``     ``branch_not_covered_walker_223``
========  ===========================  ==================================================  ================================

Outside the idle pop, ``walk_start`` reduces to ``fetch && head_pending``, so
line 223 also needs ``head_pending`` high. The properties are in
``formal/fhs_walker_branches.sv``, a checker that is bound into
``fhs_walker``.

Method
------

We follow the method of the paper Coverage Closure with Formal Property
Checking. For a branch with condition C, the property B = not C is proven by
temporal induction: B holds in the reset state, and B in one cycle implies B
in the next. SymbiYosys runs this as k-induction (``mode prove``) with the
smtbmc engine and Yices. The base case searches every trace from reset to
the stated depth, and the induction step shows that no trace of that length
in which B holds can be followed by a cycle in which it fails.

The proofs start with reset asserted in the first cycle, as every testbench
run does. The properties are checked in every later cycle, reset cycles
included. The RTL's own assertions in the walker and the builder check the
units' inputs, so they are left out of the proofs and run in simulation
only.

Line 223 is not inductive on its own. A state with ``head_pending`` high and
``bd_room`` low satisfies B and can stay that way for any number of cycles,
and then fail B when ``bd_room`` rises. The proof therefore carries the
lemma ``walker_head_pending_low`` (``head_pending`` is low), which is
inductive under the send rule below and implies B for lines 88, 97 and 223.
Line 135 needs no rule, because every assignment of ``state_next`` is one of
the three codes of ``state_t``.

Send rule
---------

The walker proof assumes one rule on the walker's inputs,
``walker_send_pop_room``. Outside reset, a pop with ``pop_drop`` low comes
only with ``bd_room`` high (``!(pop && !pop_drop) || bd_room``).

The surrounding RTL gives it as follows. A pop in cycle t + 1 needs
``claim``, which is ``pop_plan`` of cycle t, and ``pop_drop`` is the
``drop_now`` of that cycle. A plan without ``drop_now`` needs ``send_now``
and so ``builder_pop_ok`` in cycle t. The builder registers that flag from
``!bd_valid`` and ``split_idle`` (an empty queue and splitter) in cycle t - 1,
so the queue is still empty in cycle t and holds at most one descriptor
after it. ``bd_room`` in cycle t + 1 is registered from that count against
the limit of four, so it is high.

The rule is written once, as the assertion ``walker_send_pop_room`` at the
end of ``rtl/fhs_walker.sv``, so every testbench run checks it on the RTL.
The walker proof turns that assertion into an assumption
(``chformal -assert2assume``), and the release-path proof keeps it as an
assertion. The gate-level runs have no such assertion, because synthesis
drops it.

The rule is also proven as an assertion on a larger part of the design.
``formal/fhs_release.sv`` joins the window, the walker and the builder as
``schio_fhs`` does and leaves every other unit's outputs to free inputs. The
header memory and the clock-gate cells are left open, so their outputs take
any value. The registers behind clock gates (the builder's descriptor queue,
frame queue, merge buffer and sequence counts) are cut to free values in
every cycle. These changes can only add behaviour, so a proof on this model
holds for the real units. The same run proves the four branch properties
with no rule assumed.

Reach checks
------------

An assumption that is too strong can make a proof pass on no behaviour at
all. Each proof has a cover run (``reach``) that must reach a sent list's
last descriptor (``walker_sends_list``) and a dropped list's drop report
(``walker_reports_drops``) under the same assumptions.

Results
-------

``make formal`` runs the seven jobs below and passes only when each ends in
PASS and its model still holds every named property. ``make formal-cases``
runs the bad inputs, each of which must fail with a counterexample from reset
on the property it plants. The output is in ``build/formal``.

=====================  ======================  ==============  =====  ==========  ======
Job                    Model                   Mode            Depth  Result      Time
=====================  ======================  ==============  =====  ==========  ======
``walker_prove``       Walker, send rule       k-induction     12     PASS        1 s
``walker_reach``       Walker, send rule       cover           16     both hit    1 s
``release_prove``      Window, walker,         k-induction     16     PASS        3 s
                       builder
``release_reach``      Window, walker,         cover           24     both hit    4 s
                       builder
``fix_window``         Window                  k-induction     4      PASS        0 s
``fix_regs``           Register block, window  k-induction     4      PASS        0 s
                       rule
``fix_regs_reach``     Register block, window  cover           8      both hit    0 s
                       rule
=====================  ======================  ==============  =====  ==========  ======

The induction step closes over two cycles in the walker proof and over
three on the release path, which matches the chain from ``split_idle`` to
``builder_pop_ok``, ``pop_plan`` and the pop. The covers are reached at steps
3 and 8 in the walker and at steps 5 and 10 on the release path, the drop
report after the three stages of the walker's frame count.

==========================================  ===============================================  ==========================================
Bad input                                   Planted fault                                    Expected failure
==========================================  ===============================================  ==========================================
Walker proof without the send rule          A send pop with ``bd_room`` low                  ``branch_not_covered_walker_88``, step 3
``formal_walker_state_code.patch``          The report state steps to the fourth code        ``branch_not_covered_walker_135``, step 9
``formal_window_send_without_room.patch``   The window sends without ``builder_pop_ok``      ``walker_send_pop_room``, step 13
Register proof without the window rule      A pop planned while a change is pending          ``regs_apply_as_2_0``, step 1
``formal_window_plan_in_hold.patch``        ``eligible`` without ``!frame_size_hold``        ``window_no_plan_in_hold``, step 1
==========================================  ===============================================  ==========================================

The patches are in ``tests/cases`` and are applied to a copy of the RTL under
``build/formal/cases``. With the window patch, the testbench's workload run
also stops on the send rule's assertion.

The 2.1 fix outside a cfg reset
-------------------------------

Release 2.1 changed one term of the register block: the frame size is
applied, and the pending flag cleared in a cfg reset, only at an edge where
``list_free = list_idle && !pop_plan`` holds, where 2.0 took ``list_idle``
alone. The new term is meant to act only in a cfg reset. Outside one, a
pending change holds every pop, so ``pop_plan`` is low whenever the apply
could be taken, and the register block behaves as 2.0's did.

Two proofs in ``formal/fhs_fix.sby`` state this. ``fix_window`` proves on
``fhs_window`` that no pop is planned while ``frame_size_hold`` is high
(``window_no_plan_in_hold``). It holds in every state, reset included,
because ``eligible`` carries ``!frame_size_hold``. ``fix_regs`` takes that
rule as an assumption (``regs_window_rule``) and proves on ``fhs_regs``
that, in every cycle out of reset, ``frame_size_apply`` equals 2.0's
``list_idle && frame_size_pending && !divide_busy``
(``regs_apply_as_2_0``). The RTL's own assertion, that no pop is planned
while a change is pending, is proven in the same run. Out of reset the
pending flag's next value depends only on the apply and on the host's
writes, so with equal apply every register of the block takes 2.0's next
value, and this is the only place where the two releases' RTL differ. The
clock-gate cells are left open and their registers cut, as above, which
only adds behaviour.

``schio_fhs`` joins the two units by the nets ``pop_plan`` and
``frame_size_hold`` and nothing else, so the rule proven on the window is
the one assumed by the register block. Both values are compared at the
same ``cfg_clk`` edge, which is also a ``core_clk`` edge. The cover run
``fix_regs_reach`` shows that the rule leaves the case of interest open: a
pop planned from idle out of reset (``regs_pop_from_idle``), and a cfg reset
at such a pop, where the apply differs from 2.0's (``regs_reset_at_pop``).

Coverage exclusions
-------------------

``signoff/schio_fhs.toml`` lists the four branches under
``[[coverage.exclude]]`` with module ``fhs_walker``, each with the proof and
property that backs it. Any change to the walker, the window's pop condition
or the builder's ``builder_pop_ok`` and ``bd_room`` must be followed by
``make formal`` before the exclusions are trusted again.

Open branch in the builder
--------------------------

One branch of the builder is neither covered nor proven. Line 482 of
``rtl/fhs_builder.sv`` is the implicit else of ``if (!account_stall)``, so it
runs outside reset whenever ``account_stall`` is high. That is a list's last
frame being accounted (``account_valid && account_last``) while the update of
the list before it still waits (``upd_valid && !upd_ready``). A proof would
name its property ``branch_not_covered_builder_482`` and state
``!(!rst && account_stall)``.

Reading the RTL, the stall needs a full update queue in the counters. A send
pop needs ``builder_pop_ok``, which leaves at most one frame of the older list
in the builder, so two list ends are accounted at least two cycles apart. The
counters grant the builder every other cycle while ``used_next`` stays below
eight, so an update that finds room waits one cycle at most. The queue fills
only if updates are allocated faster than they drain. Every update comes from
a pop, a pop is planned only with ``cnt_room`` high (six entries or fewer),
pops come at least four cycles apart because the walker takes each list to
its end first, and a drain takes four cycles plus one for each host read that
takes the memory port before it.

That argument spans the window, the walker, the builder and the counters. A
proof of it needs three things that the walker's method does not give:

- An inductive form of the rate argument. It must bound ``used`` by the lists
  in flight and the drain in progress, and it needs lemmas on the counters'
  own bookkeeping. A k-induction run on the four units to a depth of 12
  cycles fails its induction step from a state that holds ``used`` at 8 with
  three valid entries.
- A rule on the host's counter requests (``cnt_req`` from the register
  block), proven on the register block. A free request can take the port
  every fourth cycle.
- The builder's clock-gated registers as they behave, with ``scan_en`` low.
  With the gates open and their registers cut, as in ``fhs_release.sby``, the
  frame queue's ``list_last`` takes a new value in every cycle, so the model
  ends a list with any frame. A latch model of the clock-gate cell keeps the
  registers exact, but SymbiYosys then needs two steps a cycle, and the
  12-cycle run above took 7.5 minutes.

We also searched from reset for the stall, on copies of the RTL in which the
clock gates became register enables and the counters' clear was cut to two
words. These runs are not part of ``make formal``. With ``scan_en`` free the
cover was reached eight cycles after the first pop, because a shift cycle
loads every gated register of the frame queue at once. With ``scan_en`` low it
was not reached up to step 26, and the run stopped at its 25-minute limit in
step 27. That is far short of the tens of cycles that the queue needs to fill,
so the search does not settle the branch either. It stays uncovered and is
listed as a known gap.

Release 1.1
-----------

Release 1.1 changes the window, whose pop condition the release proof
reads: no pop is planned while ``frame_size_hold`` is high. ``make
eco-formal`` runs the four proofs on the patched copy under
``build/eco/src``. ``eco/formal.patch`` gives the release proof's wrapper the
new hold as a free input and connects ``builder_idle`` and ``list_idle``,
so every value of the hold is covered. The walker is the same in both
releases. All four runs pass on the 1.1 RTL, and the coverage exclusions
stand for it as they do for 1.0.
