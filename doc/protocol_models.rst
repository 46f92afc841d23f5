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
     - Pipeline model: every search gets exactly one response, in the eighth cycle, with a read for
       every HIT and none for any other status, and no two bank responses merge into one lane.

Any message that a state does not expect stops the run: a credit with no store outstanding, a second
address or data write for a store, an allocation into a valid entry, a kill of a committed store, a
commit past the tail, a drain beyond the credit limit, or a drain grant of a store already issued.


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
identity of the store whose data they hold), the banks' drain-ready bits and their copy at the hub's
inputs, tail, commit, issue and release pointers, gen, the credit count, ``alloc_ready`` and the std
readies, and the stages below. The timing is that of the specification ("Greisen-STQ: specification",
sections Forwarding pipeline, Drain pipeline and Write paths), edge 1 being the transfer edge:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Stages in the model
   * - search
     - edge 1 load input register, edge 2 key, edge 3 compare of the entries as after edge 2 (youngest
       older valid entry, block), edge 4 hub input register, edge 5 status and read grant per bank,
       edge 6 SRAM read (a word written at the same edge reads old), edge 7 bank output, edge 8 lane
       output
   * - drain
     - bank drain-ready bit (valid, addr_valid and data_valid set, not issued, and not the slot whose
       grant reaches the bank in that cycle), registered again at the hub's inputs; issue decision in
       the cycle of the edge-5 arbitration from the hub's bits, the commit pointer and the count; issue
       pointer and count at the grant, entry marked issued at the next edge, output 3 edges after the
       grant
   * - allocation
     - top register at edge 1, bank register at edge 2, entry at edge 3; ``alloc_ready`` counts an
       entry free from the cycle after the release pointer has passed it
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
     - input register at edge 1, release pointer and count at edge 2, entry valid at edge 3

The banks compare their own entries at edge 3 and the hub selects the youngest of the banks'
candidates at edge 5. That is the youngest candidate over all entries, so the model compares once at
edge 3 and holds the result through the hub register. A granted store's bit is still set at the hub's
inputs in the two cycles after its grant, and the request in the cycle after a grant is for the store
after it, as the specification describes. A released store stays on the dispatch side (ghost state)
until its entry is cleared at edge 3, because searches up to that edge still find it.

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
       writes, commit of one or two once their writes have transferred, credit
     - branch transfer with an allocation or a write
   * - ``pipe_late``
     - as ``pipe_kill`` with late writes of killed stores, no commit
     - as ``pipe_kill``
   * - ``pipe_std``
     - allocation, single writes and same-bank or cross-bank data pairs, commit in any cycle after the
       allocation (also before the writes), credit
     - any two
   * - ``pipe_forward``
     - allocation, writes, commit once the writes have transferred, credit, searches (one in flight per
       lane, lane 1 only together with lane 0)
     - the two lanes, or a search and an allocation or a credit
   * - ``pipe_kill_commit_early``
     - as ``pipe_kill``, with commits of one store in any cycle after its allocation (also before its
       writes)
     - none

``pipe_kill_commit_early`` lets a store that takes a killed store's entry commit as early as the
specification allows, so the drain meets the killed store's bit while it is still set at the hub's
inputs. With pairs and commits of two it took 5,563,815 states and 280 s in a run by hand, too close
to the limit, so it has one input a cycle and commits of one; ``pipe_kill`` has the pairs.

Sizes: 2 banks x 2 slots, seq mod 8, gen mod 4, one branch tag, credit limit 2, one
address and one full mask for every store and load. A write event carries a store's address and data
together (port 0, or ports 0 and 1 for a pair). States are turned to release seq 0 and gen 0, with
the banks swapped where the turn is odd. Ready bits that no request reads before they are loaded
again are cleared, and so are a search's seq after its compare and the expected answer of a search
whose status needs no more check. These steps join states that have the same future, so they lose
no behaviour.

What the pipeline model leaves out: byte masks, taint and untaint (checked at the link level); parity
and the register port; reset (at the link level it leads back to the start state); more than one
search in flight per lane, so the three-cycle service bound of the read port is left to the testbench;
three or more inputs in one cycle, and kills together with searches; commits in ``pipe_late``; a
liveness check (rumur's liveness pass did not finish within the limit, so the no-loss invariant stands
in for it). ``alloc_ready`` counts a released entry free in the second cycle after its credit, as the
design does; the specification allows the first. Writes may transfer in the cycle after their
store's allocation, one cycle before the specification allows, so a data write still reaches the
SRAM at the same edge as in the specification's earliest case.


Results
=======

The run: ``python3 scripts/run_models.py --out build/model2/full`` (the runs of ``make model``, in
another folder) at commit ``d348cbb``, one run at a time, two threads each, 16 min 26 s in all:

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 42

   * - Run
     - States
     - Seconds
     - Result
   * - ``link_ring``
     - 1,994,958
     - 141.9
     - no error
   * - ``link_forward``
     - 158,091
     - 15.5
     - no error
   * - ``link_reset``
     - 159,179
     - 14.4
     - no error
   * - ``link_kill_limit_3``
     - 252,512
     - 24.9
     - no error
   * - ``link_no_kill_limit``
     - 68,608
     - 3.5
     - counterexample, "late write lands on another store"
   * - ``link_no_alloc_limit``
     - 150,147
     - 8.0
     - counterexample, "late write lands on another store"
   * - ``link_reset_keeps_writes``
     - 1,744
     - 0.1
     - counterexample, "late write lands on another store"
   * - ``link_reset_keeps_credits``
     - 542
     - 0.0
     - counterexample, "drain credit with no store outstanding"
   * - ``link_credits_out_of_order``
     - 206,975
     - 8.5
     - counterexample, "store released before the cache wrote it"
   * - ``link_unknown_address_passed``
     - 1
     - 0.0
     - counterexample, "data: every search answers as program order demands"
   * - ``link_untaint_not_sticky``
     - 211,327
     - 28.6
     - counterexample, "deadlock: the queue can always empty"
   * - ``pipe_kill``
     - 2,836,100
     - 136.1
     - no error
   * - ``pipe_late``
     - 1,896,223
     - 95.9
     - no error
   * - ``pipe_std``
     - 114,924
     - 5.5
     - no error
   * - ``pipe_forward``
     - 3,777,201
     - 131.0
     - no error
   * - ``pipe_kill_commit_early``
     - 3,708,497
     - 127.8
     - no error
   * - ``pipe_no_alloc_bubble``
     - 466
     - 0.0
     - counterexample, "allocation while alloc_idx shows a stale tail"
   * - ``pipe_br_misses_alloc_stages``
     - 184
     - 0.0
     - counterexample, "ownership: entries match dispatch"
   * - ``pipe_no_kill_limit``
     - 142,402
     - 5.5
     - counterexample, "late store-address write lands on another store"
   * - ``pipe_no_std_bubble``
     - 11,449
     - 0.4
     - counterexample, "store-data write overruns a held port-1 write"
   * - ``pipe_write_with_alloc``
     - 92
     - 0.0
     - counterexample, "deadlock: no write or credit is lost"
   * - ``pipe_search_with_alloc``
     - 23,772
     - 0.5
     - counterexample, "MISS while an older store is not yet in the cache"
   * - ``pipe_read_returns_new_word``
     - 1,600,996
     - 51.4
     - counterexample, "HIT returns data other than the youngest older store's"
   * - ``pipe_drain_pointer_late``
     - 54,104
     - 2.5
     - counterexample, "drain grant of a store already issued"

The main runs found no error. Each variant ended with the error named in the table, and its trace is
the counterexample below. A variant's count is that of the states explored when a thread found the
first error, so it differs between runs. ``link_kill_limit_3`` lets a write arrive after three kills
(``KILL_LIMIT`` 3, the real 15) and passes. The same change in ``pipe_late`` was run once by hand on
this model and passed (4,404,278 states, 223 s); it is too close to the limit for the regular set. So
a 16-value gen is safe up to 15 kills, one more than the specification allows.

Two more runs by hand, on a copy of the model with the inputs of ``pipe_kill_commit_early``, measured
the margin of the hub's drain-ready register. With one more register stage at the hub the run passed
(12,101,603 states, 397 s). With two it ended with "drain carries another store's data" (9,176,642
states, 232 s): a branch, a store X under it with its writes, the kill, a store Y allocated into X's
entry two cycles after the kill and committed in the next cycle, and Y issued on X's bit before Y's
data were written. So the design's single hub register leaves one cycle of margin, as the
specification states (section Drain pipeline).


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
   the second cycle (section Store writes and untaint), which has one cycle of margin against the
   allocation. Against a search's read it has none (the rule on SRAM reads below).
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
   resolution (``pipe_br_misses_alloc_stages``). The model's top register takes an allocation without
   the branch transfer of the same cycle, as the RTL does (section Write paths), so the stores offered
   in the cycle of a resolution or kill also depend on this rule.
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
#. An SRAM read and a write of one word at one edge return the old word (section Forwarding
   pipeline). With the hub's input register a HIT reads its word at edge 6, and the data of a store
   that takes the entry after the credit can reach the SRAM at that same edge: a credit for X and a
   search that chooses X in cycle c, Y allocated into X's entry in c+2 (the first cycle that
   ``alloc_ready`` allows), Y's data write in c+3 and the SRAM write at the end of c+5, the search's
   edge 6. A read that returned the new word would answer HIT with Y's data
   (``pipe_read_returns_new_word``). The specification's own earliest case (allocation in c+1, writes
   two cycles later) reaches the same edge, so this rule has no margin, and the register file must
   keep it.
#. In the cycle after a drain grant the drain asks for the store after the granted one (section Drain
   pipeline). The granted store's bit is still set at the hub's inputs in the two cycles after its
   grant, so an issue pointer that took the grant a cycle late from its register would ask for the
   granted store again and issue it twice (``pipe_drain_pointer_late``: two stores allocated and
   written, the older committed, granted, and granted again in the next cycle).


Counterexamples and tests
=========================

Each counterexample becomes a directed test of the testbench. The stimulus is given at the real size;
where the counterexample breaks a rule, the test drives the legal limit and checks the outcome. The
last two rows come from the eight-edge model.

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
   * - ``hit_read_meets_new_data_write``
     - Store X complete and drained. In cycle c its credit and a search by a younger load to X's
       line; allocate Y into X's entry in the first cycle ``alloc_ready`` allows, and send Y's data
       write in the second cycle after its allocation, with other data.
     - The search gets HIT with X's data. Run ``full``, phase ``full_hit_meets_new_write``, with X in
       every bank. Y is allocated in c+2 and written in c+4, so its data reach the SRAM at the end of
       c+6, one edge after the read at the end of c+5; that edge needs the write in c+3, a cycle
       before the write rule allows.
   * - ``drain_back_to_back_grants``
     - Three consecutive stores written and committed together, credits free, no searches.
     - The stores are on ``drain_valid`` in three consecutive cycles, each once and in order. Run
       ``drain_hold``, phase ``drain_back_to_back``, from every bank, with the model checker's trace
       as well (the older of two stores committed alone).
