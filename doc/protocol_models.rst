============================
Greisen-STQ: protocol models
============================

Ordering is the main job of the store queue. Stores drain in program order against credits, a load
takes its data from the youngest older store, a kill restores the tail, and late writes must never land
on the wrong store. We checked these rules with two small Murphi models before the RTL, at the
smallest size at which requests collide. ``model/stq_link.m`` works at the level of the links, and
``model/stq_pipe.m`` cycle by cycle through the queue's own stages.

``make model`` runs ``scripts/run_models.py``. For each run it sets some constants of a model, generates
the verifier with rumur (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it on
two threads with a limit of 300 s. A main run must end with no error. A variant run breaks one rule
and must end with the error named for it, which shows that the model catches the fault. Traces are
kept in ``build/model/RUN/verifier.log``. A missing tool, a crash or a time-out fails the run. The
models are not run in CI.


Properties
==========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - A store-address, store-data or untaint write lands only on the store that sent it. A write of a
       store that was killed, released or reset is marked (ghost state), and its landing anywhere is an
       error. Every valid entry holds the seq, gen and shadow that dispatch gave it.
   * - data
     - A HIT returns the data of the youngest store older than the load that writes any of its bytes,
       and that store covers the load. A MISS is given only when every older store that the load
       overlaps is already in the cache. A store whose address is not yet known may write any byte.
   * - order
     - The cache receives committed stores only, each once and in program order, each with its own
       data. A credit releases only a store that the cache has written. Pointers keep
       release <= issue <= commit <= tail in ring order, and the outstanding count matches the stores
       on their way.
   * - deadlock
     - Link model: from every state the queue can still empty (a liveness property), with resets left
       out because a reset always empties it. Pipeline model: no write and no credit is ever lost, and
       the credit count equals the drains on their way plus those held by the cache.
   * - one response
     - Pipeline model: every search gets exactly one response, in the seventh cycle, with a read for
       every HIT and none for any other status, and no two bank responses merge into one lane.

Any message that a state does not expect stops the run: a credit with no store outstanding, a second
address or data write for a store, an allocation into a valid entry, a kill of a committed store, a
commit past the tail, or a drain beyond the credit limit.


Link model
==========

Every transfer is one atomic step. A store's address, data and untaint writes travel from its
allocation on and arrive in any order after any delay. Dispatch allocates one or two stores when two
entries are free, with the shadow of every unresolved branch. The branch unit dispatches, resolves and
kills branches (a kill restores the tail to the branch's place and increments gen). Commit takes the
oldest store whose branches are resolved. The drain issues the store at the issue pointer when it is
committed, has its address and data, is untainted and a credit is free. The cache writes the stores in
drain order and returns their credits in the same order, and each credit releases the oldest store.
Loads are checked in every state, for every seq from the commit pointer to the tail and every mask.
Reset clears the queue, dispatch and the cache together.

A store that is killed, released or reset while one of its writes is still on the link leaves that
write behind in a late-write slot (one write at a time). Its kind does not matter, since its landing
is already the error. A write that would stay behind but has no slot is taken as delivered at once,
which lands on nothing.

Ring positions and gens are relative, so every state is turned to release seq 0 and gen 0. This is
exact while reset drops every write, and is switched off for the run in which it does not.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 8 8 10 30

   * - Run
     - Entries
     - Seq
     - Gen
     - Tags
     - Credits
     - Stores
   * - ``link_ring``
     - 4
     - mod 8
     - mod 4
     - 1
     - 2
     - whole line, no taint, no reset
   * - ``link_forward``
     - 2
     - mod 4
     - mod 4
     - 2
     - 1
     - byte 0 or whole line, taint, no reset
   * - ``link_reset``
     - 2
     - mod 4
     - mod 4
     - 2
     - 2
     - byte 0 or whole line, taint, reset

A line has two bytes, so masks 01, 10 and 11 give every relation between a store and a load (no
overlap, partial cover, full cover). A store whose line differs from the load's behaves as one with
no common byte. The kill and allocation limits are scaled to these sizes: a write must arrive before
``KILL_LIMIT + 1`` kills (2 + 1 of a 4-value gen, as 14 + 1 of the real 16) and before 8 further
allocations (1024 for the real seq).

What the link model leaves out: data taint and data untaint (the same rules as address taint, which
is modelled); two branch tags together with four entries (``link_ring`` has one tag, the two-entry
runs have two); more than one late write at a time; seq and idx that move apart (here idx is seq mod
4, whereas 192 entries and a 1024-value seq move apart); parity and the register port.


Pipeline model
==============

One firing is one clock edge, with the registers of the queue: the entry table, the SRAM words (as the
identity of the store whose data they hold), the drain-ready bits, tail, commit, issue and release
pointers, gen, the credit count, ``alloc_ready`` and the std readies, and the stages below. The
timing is that of the plan (the document "Greisen-STQ: architecture and implementation plan",
section 4), edge 1 being the transfer edge:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Stages in the model
   * - search
     - edge 2 key, edge 3 compare of the entries as after edge 2 (youngest older valid entry, block),
       edge 4 status and read grant per bank, edge 5 SRAM read (a word written at the same edge reads
       old), edge 6 bank response, edge 7 lane output
   * - drain
     - issue with the edge-4 arbitration from the registered drain-ready bits, issue pointer and count
       at the grant, entry marked issued at edge 5, output 3 edges after the grant
   * - allocation
     - top register at edge 1, bank register at edge 2, entry at edge 3
   * - store address, store data
     - top register at edge 1, bank register at edge 2, entry (or SRAM and data_valid) at edge 3;
       port 1 of a same-bank data pair one edge later, and both std readies 0 in the next cycle
   * - resolution, kill
     - hub register at edge 1, then at edge 2 on every entry, the top allocation register and the bank
       allocation registers; a kill restores the tail and increments gen at that edge, cancels writes
       that reach killed entries at that edge, and ``alloc_ready`` is 0 in the cycle after the kill
   * - commit
     - hub register at edge 1, commit pointer at edge 2
   * - credit
     - input register at edge 1, release pointer, count and entry valid at edge 2

The read port of a bank serves lane 0, lane 1 and the drain. Where two or more want one bank, any of
them may win (the firing chooses), so the checks hold for every priority. At most two inputs transfer
at one edge, and each run enables one group of inputs:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Inputs
     - Pairs in one cycle
   * - ``pipe_kill``
     - allocation (one or two lanes, a branch between the lanes), branch dispatch, resolution, kill,
       writes, commit of one or two, credit
     - branch transfer with an allocation or a write
   * - ``pipe_late``
     - as ``pipe_kill`` with late writes of killed stores, no commit
     - as ``pipe_kill``
   * - ``pipe_std``
     - allocation, single writes and same-bank or cross-bank data pairs, commit, credit
     - any two
   * - ``pipe_forward``
     - allocation, writes, commit, credit, searches (one in flight per lane, lane 1 only together with
       lane 0)
     - the two lanes, or a search and an allocation

Sizes: 2 banks x 2 slots, seq mod 8, gen mod 4, one branch tag, credit limit 2, one
address and one full mask for every store and load. A write event carries a store's address and data
together (port 0, or ports 0 and 1 for a pair). States are turned to release seq 0 and gen 0, with
the banks swapped where the turn is odd.

What the pipeline model leaves out: byte masks, taint and untaint (checked at the link level); parity
and the register port; reset (at the link level it leads back to the start state); more than one
search in flight per lane, so the three-cycle service bound of the read port is left to the testbench;
three or more inputs in one cycle, and kills together with searches; commits in ``pipe_late``; a
liveness check (rumur's liveness pass did not finish within the limit, so the no-loss invariant stands
in for it). The model keeps the seven-edge pipeline of the plan. The specification ("Greisen-STQ:
specification", section Pipelines) has since added a hub input register (eight edges), registers the
drain-ready bits again at the hub and clears a released entry at the credit's edge 3. Those stages are
not modelled.


Results
=======

Runs of ``make model`` on one machine, two threads each:

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 42

   * - Run
     - States
     - Seconds
     - Result
   * - ``link_ring``
     - 1,994,958
     - 141.7
     - no error
   * - ``link_forward``
     - 158,091
     - 13.6
     - no error
   * - ``link_reset``
     - 159,179
     - 12.4
     - no error
   * - ``link_kill_limit_3``
     - 252,512
     - 22.8
     - no error
   * - ``link_no_kill_limit``
     - 121,356
     - 5.9
     - counterexample, "late write lands on another store"
   * - ``link_no_alloc_limit``
     - 123,998
     - 6.2
     - counterexample, "late write lands on another store"
   * - ``link_reset_keeps_writes``
     - 330
     - 0.0
     - counterexample, "late write lands on another store"
   * - ``link_reset_keeps_credits``
     - 1,361
     - 0.1
     - counterexample, "drain credit with no store outstanding"
   * - ``link_credits_out_of_order``
     - 244,085
     - 9.7
     - counterexample, "store released before the cache wrote it"
   * - ``link_unknown_address_passed``
     - 1
     - 0.0
     - counterexample, "data: every search answers as program order demands"
   * - ``link_untaint_not_sticky``
     - 211,327
     - 27.9
     - counterexample, "deadlock: the queue can always empty"
   * - ``pipe_kill``
     - 2,555,916
     - 120.7
     - no error
   * - ``pipe_late``
     - 2,537,075
     - 131.1
     - no error
   * - ``pipe_std``
     - 34,466
     - 1.5
     - no error
   * - ``pipe_forward``
     - 2,168,656
     - 76.1
     - no error
   * - ``pipe_no_alloc_bubble``
     - 957
     - 0.0
     - counterexample, "allocation while alloc_idx shows a stale tail"
   * - ``pipe_br_misses_alloc_stages``
     - 972
     - 0.1
     - counterexample, "ownership: entries match dispatch"
   * - ``pipe_no_kill_limit``
     - 3,542,995
     - 163.7
     - counterexample, "late store-address write lands on another store"
   * - ``pipe_no_std_bubble``
     - 2,766
     - 0.1
     - counterexample, "store-data write overruns a held port-1 write"
   * - ``pipe_write_with_alloc``
     - 1,254
     - 0.1
     - counterexample, "deadlock: no write or credit is lost"
   * - ``pipe_search_with_alloc``
     - 224,840
     - 5.5
     - counterexample, "MISS while an older store is not yet in the cache"

The main runs found no error, and the whole set took about 13 minutes. Each variant ended with the
error named in the table, and its trace is the counterexample below. ``link_kill_limit_3`` lets a
write arrive after three kills (``KILL_LIMIT`` 3, the real 15) and passes. The same change in
``pipe_late`` was run once by hand and passed (5,948,690 states, 291 s); it is too close to the limit
for the regular set. So a 16-value gen is safe up to 15 kills, one more than the specification
allows.


Rules the writer had to decide
==============================

Each of these is a rule of the specification that the models depend on. Where the specification
("Greisen-STQ: specification") already states it, the section is named.

#. A write lands only on a valid entry with the same idx, seq and gen (section Store writes and
   untaint). Gen separates a late write from a store that takes the same place after a kill, and seq
   one that takes it after the ring wraps. The next two rules bound how late a write may be.
#. Each write transfers before 15 further kills after its store's allocation. The models show the
   exact bound: 16 kills alias (``link_no_kill_limit``, ``pipe_no_kill_limit``), 15 do not.
#. Each write transfers before 1024 further allocations after its store's allocation. Only an
   untaint can still be on its way after its store is released, because address and data writes must
   land before the drain. An untaint may be sent for a store whose writes carried no taint, so this
   case is real (``link_no_alloc_limit``). With 192 entries the seq and idx repeat together only after
   3072 allocations, so 1024 has margin.
#. A store's writes transfer no earlier than the cycle after its allocation; the same cycle loses the
   write to the allocation at the same edge (``pipe_write_with_alloc``). The specification asks for
   the second cycle (section Store writes and untaint), which has one cycle of margin in this pipeline.
#. A load searches no earlier than the cycle after the allocation of the youngest store older than it;
   in the same cycle the compare misses that store (``pipe_search_with_alloc``). The specification
   asks for the second cycle (section Visibility to searches).
#. A store without an address is a candidate that blocks (section Forwarding). Without it a load
   passes the store (``link_unknown_address_passed``).
#. Untaint marks are sticky (section Store writes and untaint). Without them an untaint that overtakes
   its tainted write leaves the store stuck (``link_untaint_not_sticky``).
#. Credits return in drain order (section Drain and credits). A cache that credits a later store first
   gets its earlier store released unwritten (``link_credits_out_of_order``).
#. The cache sends no credit after the reset for a store sent before it (section Reset,
   ``link_reset_keeps_credits``).
#. No write may transfer after a reset for a store allocated before it, including a write that the
   sending unit still holds. Reset sets seq and gen back to 0, so such a write lands on the first store
   after the reset (``link_reset_keeps_writes``). The specification says that writes on their way are
   lost, but not that the units which send them drop theirs.
#. ``alloc_ready`` is 0 in the cycle after a kill (section Allocation); without it a store takes the
   old tail (``pipe_no_alloc_bubble``).
#. The branch register acts on the allocations in the top and bank registers (section Branch
   resolution and kill); without it a resolved bit stays set in a store allocated one cycle before the
   resolution (``pipe_br_misses_alloc_stages``).
#. Both std readies are 0 in the cycle after a same-bank data pair (section Store writes and untaint);
   without it the next pair overruns port 1's held write (``pipe_no_std_bubble``).
#. The drain needs no shadow check: a committed store has no shadow bit, and no kill reached a
   committed store in any run.
#. ``br_tail_idx`` and ``br_tail_seq`` are the place of the first store after the branch. In the
   cycle after a kill ``alloc_idx`` and ``alloc_seq`` are not defined (section Allocation), so a branch
   dispatched in that cycle must take the tail restored by the kill, not ``alloc_idx``. Section Branch
   resolution and kill defines the tail as the ``alloc_idx`` that dispatch saw, which leaves this case
   open. The first version of the pipeline model took ``alloc_idx`` and a later kill then restored a
   tail beyond the ring.


Counterexamples and tests
=========================

Each counterexample becomes a directed test of the testbench. The stimulus is given at the real size;
where the counterexample breaks a rule, the test drives the legal limit and checks the outcome.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Test
     - Stimulus
     - Expected
   * - ``late_write_after_14_kills``
     - Store X at idx i under branch B; hold X's address write. Dispatch and kill 13 branches younger
       than X, then kill B (14 kills, X killed), allocate Y at idx i with X's seq, then send X's write.
     - X's write is dropped: Y blocks loads until its own address write, then forwards its own data.
   * - ``untaint_after_release``
     - Store X with untainted writes; send an untaint for X but hold it. Commit, drain and credit X, run
       up to 1023 further allocations through the ring (no kill), then send the untaint.
     - The untaint is dropped. A tainted store now at idx i stays undrained and blocking until its own
       untaint.
   * - ``no_write_across_reset``
     - Allocate X at idx 0 and hold its data write. Reset at full length, allocate Y (idx 0, seq 0,
       gen 0), send Y's writes.
     - The stimulus checker flags any write for X after the reset. Y drains with its own data.
   * - ``credit_across_reset``
     - Drain a store, reset before its credit, drain a new store.
     - The first credit after the reset releases the new store only.
   * - ``credits_held_in_order``
     - Drain A (line L) then B (line M); the cache writes B first and holds its credit until A is
       written. Search for L from B's write to A's credit.
     - Every such search gets HIT from A or WAIT, never MISS.
   * - ``search_past_unknown_address``
     - Allocate S, hold its address write, write its data; search with a younger load to any line.
     - WAIT until S's address lands.
   * - ``untaint_before_tainted_write``
     - Tainted address write for S in cycle w, its untaint in cycle w-2 to w+3.
     - S drains in every case.
   * - ``alloc_after_kill``
     - Kill in cycle t with the tail moved back; offer stores in t+1 and t+2.
     - ``alloc_ready`` is 0 in t+1. The store of t+2 gets the restored tail.
   * - ``resolve_during_allocation``
     - Allocate two stores with a branch between the lanes in cycle t; resolve the branch in cycle t+1
       (also t-1 to t+2). Reuse the tag for a new branch and kill it.
     - The second store has no shadow bit after the resolution and survives the later kill.
   * - ``std_pairs_back_to_back``
     - ``std0`` and ``std1`` to one bank in cycle t, and pairs offered in t+1 and t+2.
     - Both readies are 0 in t+1. Every data write lands, port 1's in the cycle after port 0's.
   * - ``write_two_cycles_after_allocation``
     - Allocate S in cycle a, send its address and data writes in a+2; search from a+4.
     - The writes land and S forwards and drains.
   * - ``search_two_cycles_after_allocation``
     - Store S older than a load, S allocated in cycle a, its writes held; the load searches in a+2.
     - WAIT (S found with an unknown address), never MISS.
   * - ``branch_dispatched_after_kill``
     - Kill in cycle t that moves the tail back; dispatch a branch in t+1 with the restored tail, then
       allocate under it and kill it.
     - The tail returns to the restored place, and the stores before the branch remain.
