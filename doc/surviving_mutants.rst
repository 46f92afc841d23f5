==============================
Greisen-STQ: surviving mutants
==============================

The sign-off's mutation check draws 50 mutants of the RTL, and the testbench must catch 26 of the 30
drawn over all modules and 14 of the 20 drawn in control logic. Three of the top level's draw survive
every run. The bank level's check runs the same testbench with its mutants drawn in bank 0
(``dut.u_bank0``), and two of its draw survive (numbered 21 and 97 in the draw on the present RTL). No stimulus that keeps to the link
rules can make any of the five change an output, so no test can catch them. We show this with seven
small proofs in ``tests/formal``, which SymbiYosys runs on the RTL as it is. The design and the draws
stay as they are, and the five stay survivors in the check's reports.

.. list-table:: Survivors at the top level
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Why no output shows it
   * - 14
     - ``bank_rdy.sv`` line 30, in ``u_bank7``: the compare of ``rd_slot`` with slot 23 stuck at 1,
       so a drain grant of any slot of bank 7 also clears slot 23's drain-ready bit for one cycle
     - The changed bit reaches the hub's drain-ready register two cycles after the grant, and in that
       cycle the drain request reads neither the granted bank at the entry at the issue pointer nor at
       the one after it. Those entries are one to three places past the granted one, so they lie in
       the next three banks.
   * - 99
     - ``top_sel.sv`` line 51: the equality of bit 2 inverted in the age compare of the candidates of
       banks 1 and 4
     - A bank's search result carries the bank's number in the low three bits of its seq, or is 0
       when the bank has no candidate. Bank 1's seq then has bit 2 clear. Where bank 4's has it set,
       bit 2 borrows, and bits 3 and 2 decide their part of the tree without the equality of bit 2.
       Where bank 4's result is 0, bits 1 and 0 cannot borrow, so the equality only gates a 0. The age
       bit is the same in every case.
   * - 109
     - ``top_sel.sv`` line 55: the borrow of bit 2 taken as 1 in the first level of the tree, in the
       age compare of the candidates of banks 0 and 4
     - With bank 4's seq having bit 2 set, its borrow is 1 anyway. The age bit differs only when bank
       4's result is 0, and then bank 4 has no hit, and the select reads the bit of a pair only when
       both banks hit.

.. list-table:: Survivors at the bank level
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Why no output shows it
   * - 21
     - ``bank_rdy.sv`` line 30, in ``u_bank0``: ``rd_valid`` inverted in the drain-issue term
       ``issuing``, so the term is set for the slot that ``rd_slot`` names when the owner is the drain
       and ``rd_valid`` is low, and clear when ``rd_valid`` is high
     - Out of the bank's reset, the owner reads as the drain only with ``rd_valid`` high
       (``bank_reset_grant``), and in the bank's reset the drain-ready register is cleared anyway. So
       the change only keeps the granted slot's drain-ready bit from being cleared in the value
       registered at the end of the grant's cycle. That is the bank and the cycle of mutant 14's
       change: the bit reaches the hub's drain-ready register two cycles after the grant, when the
       drain request reads no entry of the granted bank (``drain_after_grant``), nor with a reset in
       any cycle around the grant (``reset_after_grant``).
   * - 97
     - ``bank_data.sv`` line 155, in ``u_bank0``: the reset of ``read_pending`` stuck off, so it
       loads ``rd_valid`` in every cycle
     - The hub's reset clears its read grant register, and each bank's reset is the hub's one edge
       later. So from the second cycle of any state, ``rd_valid`` is low whenever the bank's reset is
       (``bank_reset_grant``), and both versions load 0 then.

For mutants 14 and 21, ``drain_after_grant`` covers a grant only when the hub is out of reset in the
grant's cycle and the two after it. ``reset_after_grant`` covers every case, resets included. It
holds two copies of the hub select and the drain sequencer with one reset synchroniser, and in the
cycle after a bank took a drain grant out of its own reset, copy b sees any value in that bank's
drain-ready bits. That is every change that either mutant can make to what the hub reads: the bank's
drain-ready register is cleared in the bank's reset and loads ``issuing`` only out of it, and for
mutant 21 the owner is the drain only with ``rd_valid`` (``bank_reset_grant``). This reading of
``bank_rdy.sv`` is taken from the RTL. From the end of the first reset, the drain request of the two
copies is the same in every cycle, and so are the read grants, the lanes' valid and id, the drain
issue, the release register, the credit and both pointers. A lane's status is claimed equal only
while its valid is set, since without it the register may still hold a value from before the first
reset. So the request two cycles after a grant never reads the changed bits, even when a reset starts
in that cycle: out of reset in the grant's cycle and the one after it, the pointer has left the
granted bank, and with the hub in reset in either cycle, no committed entry is left.

The proof assumes that the ``rst_n`` pin, once low, stays low for a second cycle. The specification
asks for at least 16 ``clk`` periods ("Greisen-STQ: specification", section Reset). The assumption is
needed: without it, a bounded run finds copies whose drain request differs at step 8 and whose read
grants, drain issue and issue pointer differ at step 9. In its trace, bank 0 takes a grant in the
cycle that the hub's reset starts, the reset lasts that one cycle, a commit arrives in the next, and
the request after it reads bank 0's bits, since the reset has put the pointer on bank 0.

A store's seq and idx move together and agree in their low six bits, since 192 and 1024 are both
multiples of 64. So the low three bits of a store's seq are its bank. The testbench checks this at the
ports in every run: ``alloc_seq`` and ``alloc_idx`` agree in those bits whenever they are defined, and
every kill's ``br_tail_seq`` and ``br_tail_idx`` do, as the rule on the kill's tail demands.

Proofs
======

``python3 scripts/run_proofs.py`` runs every proof (``--out`` sets the work folder, by default
``build/formal``). Each is a k-induction with the Yices solver, and each harness holds the modules
it needs with all other inputs free. ``bank_age_order`` runs ABC's property-directed reachability
(``abc pdr``) beside it, which finds its own strengthening and gives that proof's verdict; the
k-induction alone had no answer on it. Five of the proofs assume a reset in the first cycle;
``bank_reset_grant`` assumes none and starts from any state, and ``reset_after_grant`` assumes the
reset pin low in the first two cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Proof
     - Claim
     - Assumed
   * - ``drain_after_grant``
     - In ``top_sel`` with ``top_drain``, two cycles after a drain grant of bank b on the read port,
       neither the entry at the issue pointer nor the next one is in bank b. This holds for every bank
       and slot, so it covers every mutant of that compare.
     - nothing beyond the reset
   * - ``alloc_seq_bank``
     - In ``top_alloc``, ``alloc_seq`` and ``alloc_idx`` agree in their low three bits, and a store
       leaves the allocation register for bank b with b in the low three bits of its seq.
     - a kill restores a tail whose seq and idx agree in those bits
   * - ``bank_age_order``
     - In ``bank_entries`` with ``bank_cam``, the age matrix is transitive over every three valid
       entries: when the first is younger than the second and the second younger than the third,
       the first is younger than the third.
     - as ``bank_candidate_seq``
   * - ``bank_candidate_seq``
     - In ``bank_entries`` with ``bank_cam``, every valid entry and the allocation stage carry the
       bank's number in the low three bits of their seq, and each lane's search result carries it too
       or is 0. It is 0 without a hit.
     - every allocation for the bank carries its number there, and one lane at most a cycle
   * - ``hub_age_pairs``
     - In ``top_sel``, every age bit equals the tree of the source, and for both lanes the bit of banks
       1 and 4 equals the tree with mutant 99's change, and the bit of banks 0 and 4 the tree with
       mutant 109's change unless bank 4's result is 0.
     - each bank's result as ``bank_candidate_seq`` proves it
   * - ``bank_reset_grant``
     - In ``top_rst`` with ``top_sel`` and ``top_drain``, from the second cycle on and for every bank:
       ``rd_valid`` is low while the bank's reset is low, and out of the bank's reset the owner is the
       drain only with ``rd_valid`` high. Two cycles after a bank took a drain grant out of its own
       reset, with the hub's reset low in the cycle between, ``drain_req`` is 0.
     - nothing, not even a reset
   * - ``reset_after_grant``
     - In ``top_rst`` with two copies of ``top_sel`` and ``top_drain`` that differ only in a bank's
       drain-ready bits in the cycle after the bank took a drain grant, from the end of the first reset:
       the drain request, every output and every register agree, except the lanes' status without
       their valid and the hub's drain-ready register of the bank granted two cycles ago.
     - both copies start in the same state; the reset pin is low in the first two cycles, and once
       low stays low for a second cycle

The top connects these the way the claims need: lane 0 and lane 1 of the allocation register go to
the banks that their enables name, each bank's search results go to the hub's input for that bank,
the banks' drain-ready bits go only to the hub's drain-ready register, and each bank takes its reset
from ``top_rst`` and its read grant from ``top_sel`` with no register between. In our runs
``bank_age_order`` passed in 87 to 123 s and each of the other six in under 5 s; the last whole run
took 101 s, beside a run of the bad inputs.

One step of mutant 109 is not proved by a tool. It would show if a bank reported a hit with a result
of 0, which happens only if its age select named no youngest among its candidates. The matrix holds
one bit a pair, so for two different entries exactly one is younger, and ``bank_age_order`` proves
the order transitive over the valid entries. The candidates are valid entries, so when there is one,
the order has a youngest among them, and the select takes the candidate that is younger than every
other candidate. This last step is taken from the RTL. With the transitivity assumed, the claim that
a lane with a candidate names a youngest had no answer from the k-induction within 10 minutes, nor
from ``abc pdr``, which we stopped after 6 minutes. A try with an allocation rank kept in the
harness proved the claim in 3 minutes 20 s with the ranks' order taken as given, but the ranks'
order itself had no answer within 10 minutes by either engine. Such a hit would read slot 0, and the
testbench checks the data of every hit.


Bad inputs
==========

``python3 scripts/run_proofs.py --bad`` shows that each proof can fail. For each row of its table it
copies the files that a proof reads, changes one line of the RTL in the copy, and runs the proof on
the copy, which must end with FAIL. A proof that still passes, a run with no verdict, a time-out, an
original line not found exactly once in its file or in a file that the proof does not read, and a
proof with no row are errors of the run. The copy's base case runs to depth 12 rather than the
proof's own depth of 2 to 4, so that it reaches the failure, and goes on after the first failure, so
that the run names every assertion that fails and the step of its first failure.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Proof
     - Change in the copy
     - Failed assertions (step)
   * - ``alloc_seq_bank``
     - ``top_alloc.sv`` line 92: lane 1 takes lane 0's seq
     - the claim on each lane's seq (3)
   * - ``bank_age_order``
     - ``bank_cam.sv`` line 73: the lower triangle of the full matrix taken without its inversion, so
       the order is no longer one bit a pair
     - the transitivity claim (5), in the trace of ``abc pdr``, which names no assertion in the
       run's summary since the run reads the base case of the k-induction only
   * - ``bank_candidate_seq``
     - ``bank_entries.sv`` line 118: the allocation stage takes lane 0's seq for either lane
     - the claims on the allocation stage (2), the valid entries (3) and the search results (4)
   * - ``bank_reset_grant``
     - ``top_rst.sv`` line 36: the banks' reset taken from the synchroniser's first flop, so it is
       the hub's reset and not one edge later
     - both claims on ``rd_valid`` (1)
   * - ``bank_reset_grant``
     - ``top_sel.sv`` line 179: the owner's drain bit taken from ``drain_req`` rather than the drain's
       grant
     - the claim on the drain as owner (1)
   * - ``bank_reset_grant``
     - ``top_drain.sv`` line 125: the committed count not reset
     - the claim on ``drain_req`` (2)
   * - ``drain_after_grant``
     - ``top_drain.sv`` line 113: the one-hot bank of the entry at the pointer held at a grant
     - three of the invariants (4), then the claim (5)
   * - ``hub_age_pairs``
     - ``top_sel.sv`` line 51: the equality of bit 3 inverted in the age compare, mutant 99's change
       one bit higher and in every pair
     - every age bit as in the source, and the bits of banks 1 and 4 and of banks 0 and 4 (2)
   * - ``reset_after_grant``
     - ``top_drain.sv`` line 84: the committed count left out of the request of the entry at the
       pointer, so that after a reset the request reads bank 0's bits with nothing committed
     - the drain request and the read grant's owner (4), ``rd_valid``, the drain issue and the issue
       pointer (5), the sequencer's registers (6), the port rotation, the read grant's slot and a
       lane's status (7)

Every run failed as required. The eight rows before ``reset_after_grant`` took 104 s, of which
``bank_age_order`` took 62 s; in the last run of all nine, beside a run of the proofs, the nine took
93 s, of which ``bank_age_order`` took 43 s and ``reset_after_grant`` 23 s. Mutant 14's own change is
not a row: it lies in ``bank_rdy.sv``, which neither ``drain_after_grant`` nor ``reset_after_grant``
reads, since their claims are on the hub's side and hold whatever a bank shows in the bits. In a try with a
change that keeps the function, the sequencer advanced on ``drain_pick`` rather than
``drain_granted``, the proof passed and the run reported it as an error. For ``bank_age_order``, a
first try wrote a pair's age bit only when its lower entry was allocated. The proof passed and the
run reported it as an error: that matrix orders the valid entries by slot rather than by allocation,
which is still transitive. The proof claims an order, not the allocation order, and mutant 109 needs
only the order.