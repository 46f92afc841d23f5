==============================
Greisen-STQ: surviving mutants
==============================

The sign-off's mutation check draws 50 mutants of the RTL, and the testbench must catch 26 of the 30
drawn over all modules and 14 of the 20 drawn in control logic. Three of its draw survive every run.
No stimulus that keeps to the link rules can make any of them change an output, so no test can catch
them. We show this with four small proofs in ``tests/formal``, which SymbiYosys runs on the RTL as it
is. The design and the draw stay as they are, and the three stay survivors in the check's report.

.. list-table:: Survivors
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

A store's seq and idx move together and agree in their low six bits, since 192 and 1024 are both
multiples of 64. So the low three bits of a store's seq are its bank. The testbench checks this at the
ports in every run: ``alloc_seq`` and ``alloc_idx`` agree in those bits whenever they are defined, and
every kill's ``br_tail_seq`` and ``br_tail_idx`` do, as the rule on the kill's tail demands.

Proofs
======

``python3 scripts/run_proofs.py`` runs every proof (``--out`` sets the work folder, by default
``build/formal``). Each is a k-induction with the Yices solver, and each harness holds the modules
it needs with all other inputs free and a reset in the first cycle.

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

The top connects these the way the claims need: lane 0 and lane 1 of the allocation register go to
the banks that their enables name, each bank's search results go to the hub's input for that bank,
and the banks' drain-ready bits go only to the hub's drain-ready register. Each proof passed in
under 4 s.

One step is not proved. Mutant 109 would show if a bank reported a hit with a result of 0, which
happens only if its age matrix named no youngest among its candidates. The matrix orders the entries
by their allocation, so a youngest exists. A try of ``bank_candidate_seq`` with that claim and with
the order's transitivity over every three valid entries as an invariant passed its base case, but its
induction step had no answer after 15 minutes and was stopped. Such a hit would read slot 0, and the
testbench checks the data of every hit.
