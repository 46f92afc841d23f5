======================
Greisen-STQ: interface
======================

The core sees Greisen-STQ through valid/ready links on ``clk`` (two load searches, allocation, two
store-address and two store-data ports, the branch broadcast, untaint and commit), two forward
responses, a drain link with credits toward the L1 data cache, and a register port on ``rp_clk``. This
document describes what can be seen at those ports and registers, closely enough to check the block
from outside. Widths, codes, budgets and register fields are given in "Greisen-STQ: specification",
sections Ports and Register port, and the rules applied here are those of its sections Links,
Forwarding, Pipelines and Reset.


Observing the block
===================

Every output comes from a flop, so a testbench samples outputs and drives inputs at the rising edge of
``clk`` (``rp_clk`` for the register port) and sees no change within a cycle. Payload outputs mean
something only in a cycle with their valid at 1.

A testbench predicts each response from its own copy of the entry states. It applies every action at
the transfer cycle of the action, and for a search that transfers in cycle s it takes

- every action of cycle s-2 or earlier as seen,
- every action of cycle s+1 or later as not seen,
- each action of cycle s-1 or s as seen or not seen, accepting either response.

These are the visibility rules of the specification (section Visibility to searches) seen from the
search. They hold for allocations, store-address and store-data writes, untaints, resolutions, kills
and releases by credit. The checker either keeps such actions away from the entries a search can find,
or accepts every response that one of the allowed combinations gives.

The following are left free, and a testbench accepts any value or order within the stated bounds:

- the payload outputs when their valid is 0,
- ``alloc_idx``, ``alloc_seq``, ``alloc_gen`` and the STATUS occupancy in the cycle after a kill,
- which requester wins a contended read port, within the two rules of the specification (section Read
  port),
- the cycle in which a register access takes effect, between the rise of ``rp_req`` and the rise of
  ``rp_ack``,
- when a released entry counts as free for ``alloc_ready`` (one to three cycles after the credit),
- the delay from commit to drain, which depends on the readiness of the stores, the read ports and
  the credits, within the bounds of the section Readiness and the drain below.

Everything else is fixed. A search is answered in the eighth cycle after it. Stores are drained in
allocation order, each with the address, mask and data that landed for it. The stores drained and
not yet credited stay within ``DRAIN_CREDIT_LIMIT``, apart from those already outstanding when the limit
is lowered.


Requests that meet
==================

Two searches and a drain on one bank
------------------------------------

A bank reads one entry a cycle. A lane asks for its bank's read port only when its status would be
HIT, and the drain asks when the store at the issue pointer is ready and a credit is free. All requests
of one bank in one grant cycle are settled together. The responses of searches that transferred in
cycle t, and the drain of a store granted with them, appear together in cycle t+8.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests on bank b in one grant cycle
     - Outcome
   * - lane 0 and lane 1
     - One lane gets HIT (or WAIT after a parity failure), the other RETRY.
   * - lane 0 and lane 1 for the same entry
     - The same. The two lanes need two reads, which are not shared.
   * - one lane and the drain
     - Either the lane gets HIT and the drain store waits a cycle, or the drain store goes out and the
       lane gets RETRY.
   * - lane 0, lane 1 and the drain
     - One of the three is granted, and the other two lose.
   * - a lane whose status is MISS or WAIT (blocking)
     - The lane makes no request and takes nothing from the others. It gets MISS or WAIT.
   * - lanes and the drain on three different banks
     - Every request is granted. No RETRY.

A testbench checks two things. When a lane shows RETRY, the other lane shows a read of the same bank
(HIT, or WAIT with a parity error logged) or ``drain_valid`` shows a store of that bank in the same
cycle. And a requester that keeps wanting one bank for three consecutive cycles is granted in at least
one of them. For a search lane, wanting the bank means a load whose status would be HIT on that bank.

Allocation and a search
-----------------------

A store allocated in cycle a is a candidate, with an unknown address, for every younger load that
searches in cycle a+2 or later. The load pipeline sends no load younger than the store before then,
since an earlier search may not find it.

A store-address write and a search
----------------------------------

Store S (older than the load, data written and untainted, shadow 0) gets its address write to line L
in cycle w. A load to line L whose bytes S covers searches in cycle s, and no other store is between
them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Search cycle
     - Response
   * - s <= w-1
     - WAIT. S has no address yet and blocks as the youngest candidate.
   * - s = w or w+1
     - WAIT or HIT (RETRY if the read port is lost).
   * - s >= w+2
     - HIT (RETRY if the read port is lost).

A store without an address blocks loads to every line, since it might write any of them. A load to
another line M gets WAIT in the first row, and in the last row S is no candidate and the load's
response comes from the stores older than S (MISS if there are none). A load older than S never
counts S, so the write does not change its response. A tainted address write makes S block every
younger load until its untaint lands (see `Untaint and its store's writes`_).

A store-data write and a search
-------------------------------

The same table holds for S's data write in cycle w when S already has its address, since data_valid
is 0 before the write and the load gets WAIT. It holds as well for port 1 of a pair of data writes to
one bank, although that write lands one cycle later than port 0's.

Two data writes to one bank
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Writes
     - Outcome
   * - ``std0`` and ``std1`` to one bank in one cycle
     - Both are accepted. Port 0 lands first, port 1 one cycle later, and ``std0_ready`` and
       ``std1_ready`` are 0 in the next cycle.
   * - ``std0`` and ``std1`` to different banks in one cycle
     - Both land at the same edge. The readies stay 1.
   * - ``std0`` and ``std1`` to one idx in one cycle
     - Allowed only when the two name different stores, for example a late write of a killed store and
       the write of the new one. The write whose seq and gen match lands.
   * - a pair to one bank, with ``PERR_INJECT`` armed
     - Port 0's write takes the mask, whether or not it lands.

Two address writes to one bank
------------------------------

``sta0`` and ``sta1`` may write two different entries of one bank in the same cycle, and both land.
Both naming one idx in one cycle is a protocol error. The address and data writes of one store are
independent and may come in the same cycle or in either order.

Untaint and its store's writes
------------------------------

Store S gets a tainted write (address or data) in cycle w and the matching untaint in cycle u. After
both have landed, S's effective taint of that kind is 0, whatever their order. In between, a search
that transfers in cycle s

- sees the taint if s >= w+2 and s <= u-1,
- does not see it if s <= w-1 or s >= u+2,
- may see it or not otherwise.

So an untaint sent two or more cycles before its write (u <= w-2) hides the taint from every search,
and the store never waits for it. The drain treats the taint in the same way, so S is drained only
after the untaint has landed. An untaint must transfer in or after the second cycle after S's
allocation, like every write. A second untaint has no further effect.

A search that sees S's address taint counts S as a blocking candidate whatever the load's line, so
every younger load gets WAIT unless a store between S and the load decides.

Allocation with a resolution or a kill
--------------------------------------

A branch transfer in cycle t and allocations around it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - resolve in cycle t, stores offered in cycle t with the bit set
     - The stores are taken and the bit is cleared in them.
   * - resolve in cycle t, stores offered in cycle t+1 or later
     - The shadow must already have the bit clear.
   * - resolve in cycle t, stores allocated in cycles t-2 and t-1
     - The bit is cleared in them, whether or not their entries are written yet.
   * - kill in cycle t, stores offered in cycle t
     - They carry the killed bit and are dropped. They take no entry, and the tail is restored.
   * - kill in cycle t, stores offered in cycle t+1
     - ``alloc_ready`` is 0 and nothing is taken.
   * - kill in cycle t, stores offered in cycle t+2
     - Taken at the restored tail (``br_tail_idx``, ``br_tail_seq``) with the new gen, if at least
       two entries are free.
   * - kill in cycle t, stores allocated in cycles t-2 and t-1 with the killed bit
     - Dropped, whether or not their entries are written yet.
   * - kills in cycles t and t+1
     - ``alloc_ready`` is 0 in cycles t+1 and t+2. The tail of the second kill holds from cycle t+3,
       and gen has risen by two.
   * - kill in cycle t with the queue full
     - ``alloc_ready`` is 0 in cycle t+1. In cycle t+2 it is 1 if the restore has left two entries
       free.

Nothing at the ports shows where the queue applies a transfer to the stores offered in its own cycle.
The top takes them into its allocation register as they were offered, and the branch register clears the
bit in them or drops them at the end of cycle t+1, as they pass into their banks ("Greisen-STQ:
specification", section Write paths). Their entries are written at the end of cycle t+2 already resolved,
or stay invalid, so every search of cycle t+2 or later sees the outcome of the table, as for any allocation
and branch transfer of cycle t.

Late writes and reused entries
------------------------------

A write for a killed store finds either an invalid entry or a new store with a different gen (or
seq), and is dropped. The same holds for a write for a released store whose entry has been
reallocated, which differs in seq. A dropped write is still accepted, and nothing at the ports shows
it, and it still uses up an armed ``PERR_INJECT``.

For a kill in cycle t and a data write of a killed store, the write lands (and then vanishes with the
entry) if it transfers in cycle t-3 or earlier, and is dropped if it transfers in cycle t-1 or later.
In cycle t-2 either may happen. Nothing at the ports shows the difference.

Commit with allocation and kill
-------------------------------

A commit may cover only stores allocated in an earlier cycle, so stores allocated in the cycle of a
commit are never part of it. A kill in the same cycle as a commit must not reach the stores that the
commit covers. A committed store whose address, data or untaint is missing stays in the queue and holds
back the drain of every younger store until it is ready.

Readiness and the drain
-----------------------

The oldest store not yet drained is on ``drain_valid`` no earlier than the following, counted from the
last of its conditions to be met:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Last condition, in cycle t
     - ``drain_valid`` at the earliest
   * - commit
     - t+6
   * - store-address write, store-data write, untaint
     - t+9
   * - store-data write on port 1 of a pair to one bank
     - t+10
   * - credit, with the outstanding count at the limit
     - t+6

The drain asks for the read port four cycles before these and in every later cycle until its bank
grants it, which happens within three consecutive cycles of asking. The store after it can go out in
the next cycle, so stores that are ready together leave one a cycle while credits suffice.

Credits and release
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - credit in cycle c, search for the released store
     - Searches of cycle c-1 or earlier still find the store. From cycle c+2 they do not. In cycles c
       and c+1 either may happen.
   * - a search that found the store before its release
     - Its response stands. A HIT returns the store's data even if the release comes before the read.
   * - credit in cycle c, outstanding count at the limit
     - The credit frees issue from cycle c+2. A ready store that wins its read port in that cycle is
       on ``drain_valid`` in cycle c+6.
   * - credit in cycle c, queue full
     - ``alloc_ready`` rises in one of the cycles c+1 to c+3, once two entries are free.
   * - credit in the cycle of another store's ``drain_valid``
     - Both take effect. They are independent.

Stores on their way to the cache, and stores sent whose credit has not come, hold their entries, so a
cache that returns credits late fills the queue.

Parity errors together
----------------------

Lane 0, lane 1 and the drain can each fail a parity check in the same cycle, on different banks. The
log then counts each failure. If the log was not valid, it takes the fields of the lowest source (lane
0 before lane 1 before drain) and sets overflow. If it was valid, it keeps its fields and sets
overflow. A parity error on a search replaces HIT by WAIT, and a parity error on the drain sets
``drain_perr``. Neither stops the store from draining or from being credited.

Register access during traffic
------------------------------

Register accesses never stall a link, and the links never delay an access. Each access takes effect
in one ``clk`` cycle between the rise of ``rp_req`` and the rise of ``rp_ack``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Outcome
   * - read STATUS
     - The four fields come from one cycle of that window. Under traffic a testbench checks that each
       field lies among the values its pointer had in the window, or reads while the queue is quiet.
   * - write DRAIN_CREDIT_LIMIT
     - Until ``rp_ack`` rises, issues follow the old or the new limit. After that, no store is issued
       while the outstanding count is at or above the new limit. Stores already issued still go out.
   * - write PERR_INJECT
     - A data write that transfers after ``rp_ack`` has risen can take the mask, one that transferred
       before ``rp_req`` rose cannot, and one in between may or may not.
   * - write PERR_LOG (clear)
     - A parity failure near the write may be logged before the clear, and then be lost, or after it.
   * - read PERR_LOG or PERR_INJECT
     - The value of one cycle of the window. PERR_INJECT reads 0 once a write has taken the mask.

Reset in the middle of traffic
------------------------------

``rst_n`` resets both domains. From the edge that resets the ``clk`` domain, every transfer in flight is
lost. Responses and drains due before that edge still appear, and are correct. Searches not yet
answered get no response, stores not yet on ``drain_valid`` are not sent, and writes, allocations,
resolutions and commits on their way have no effect. The readies fall with the reset of the ``clk``
domain and rise together after it, and the first cycle with ready at 1 accepts a transfer like any
other. In that cycle an allocation gets idx 0, seq 0 and gen 0, a search gets MISS, and the
registers hold their reset values. The cache sends no credit for a store sent before the reset.

The register handshake can be in any phase when ``rst_n`` falls:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Phase at the fall of ``rst_n``
     - Outcome
   * - idle (``rp_req`` and ``rp_ack`` low)
     - Nothing to abandon.
   * - ``rp_req`` high, ``rp_ack`` low
     - The requester lowers ``rp_req``. A write may or may not have been done, and the register holds
       its reset value after the reset either way. ``rp_ack`` may still rise before the ``rp_clk``
       domain is reset, and the requester ignores it.
   * - ``rp_req`` high, ``rp_ack`` high
     - The requester lowers ``rp_req``, and ``rp_ack`` falls by the reset at the latest. Read data are
       lost.
   * - ``rp_req`` low, ``rp_ack`` still high
     - ``rp_ack`` falls, by the handshake or by the reset.

After ``rst_n`` rises the requester may raise ``rp_req`` in any ``rp_clk`` cycle, and the access then
completes normally.
