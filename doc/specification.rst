==========================
Greisen-STQ: specification
==========================

Greisen-STQ is the store queue of one core in a 64-core server processor that is hardened against
speculative side channels. It holds up to 192 stores from dispatch until the L1 data cache has them.
Dispatch allocates stores in program order, up to two a cycle. The address-generation units write each
store's address and data later, in any order, and an untaint broadcast clears the taint of values that
have become safe. Loads search the queue for older stores to the same bytes and take their data, but
only from a store that is not under an unresolved branch and carries no taint. Committed stores leave
in age order over a credit link to the cache, one 32-byte store a cycle.

The entries are spread over eight identical banks (``stq_bank``, instances ``u_bank0`` to ``u_bank7``)
of 24 entries each, placed around an L-shaped top (``stq_top``). A bank keeps the address side of its
entries in flops and the data side in six 32x46 two-port SRAMs. The single read port of a bank's SRAMs
serves both forwarding and the drain. The top holds the allocation, commit, issue and release
pointers, picks the youngest older store across the banks, merges the banks' responses, runs the drain
and holds the register port. Sizes and codes are those of the package ``stq_pkg``.

The core clock ``clk`` runs at 900 MHz (period 1.111 ns). The register port runs on ``rp_clk`` at
100 MHz, asynchronous to ``clk``. Cycles in this document are ``clk`` cycles unless stated. A signal
presented in cycle n is sampled at the rising edge that ends cycle n, and a flop loaded at that edge
drives its output in cycle n+1. A link transfers in cycle n when its valid and ready are both 1 in
cycle n.


Entries, indices and ages
=========================

An entry is named by its index ``idx[7:0]`` = {slot[4:0], bank[2:0]}, that is idx = 8 x slot + bank.
Entry idx lives in bank idx[2:0] at slot idx[7:3]. With 24 slots a bank, idx runs from 0 to 191 and is
a position on a ring whose successor is (idx + 1) mod 192. Consecutive stores therefore go to
consecutive banks, and the two stores allocated in one cycle never share a bank. For example, idx 191
is slot 23 of bank 7, and its successor is idx 0. An idx of 192 or more names no entry.

Each store gets an allocation sequence number ``seq[9:0]``, one more (mod 1024) than the store before
it. Store A is older than store B when bit 9 of the 10-bit difference seq_A - seq_B is 1. A load
carries the seq of the first store younger than it, which is the value of ``alloc_seq`` when the load
was dispatched. A load dispatched in the cycle after a kill takes that kill's ``br_tail_seq``. A
store is older than a load when bit 9 of seq_store - seq_load is 1. The queue applies
these rules as written. They give program order while the load and the stores in the queue lie within
512 numbers of each other, which the load pipeline keeps.

The top counts kills in a generation ``gen[3:0]``, one more (mod 16) at each kill. Each entry keeps the
gen that ``alloc_gen`` showed at its allocation. A kill restores the tail, so the next store can get
the idx and seq of a killed one. The gen tells the two apart.

.. list-table:: State of an entry
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - valid
     - The entry holds a store. Set at allocation, cleared at release or by a kill.
   * - seq, gen
     - Written at allocation.
   * - shadow[11:0]
     - One bit for each unresolved branch older than the store. Written at allocation, bits cleared by
       resolutions.
   * - addr_valid, addr[43:0], mask[31:0]
     - Written by the store-address write. The mask has one bit a byte of the 32-byte line.
   * - data_valid
     - Set by the store-data write, which puts data[255:0] and parity[15:0] into the SRAMs.
   * - addr_taint, data_taint
     - Taint bits of the store-address and store-data writes.
   * - addr_untainted, data_untainted
     - Sticky marks set by untaint. The effective address taint is addr_taint with addr_untainted
       clear, and likewise for data.
   * - issued
     - The drain has read the entry.

Allocation clears every field except seq, gen and shadow, which it writes, and sets valid.

The top keeps four pointers, in ring order release, issue, commit, tail. The tail is the idx and seq of
the next store to allocate. The commit pointer names the oldest uncommitted store, the issue pointer the
oldest committed store that the drain has not yet read, and the release pointer the oldest store still
held. The number of stores from the release pointer up to the tail is the occupancy (0 to 192). The
queue can be completely full, with the tail equal to the release pointer.


Ports
=====

Every output is driven by a flop, and no path runs from an input port to an output port without one.
Budgets are the external delay from the ``clk`` edge (``rp_clk`` for the register port) for inputs,
and the time the receiver needs before the next edge for outputs. Every input is taken as driven by a
BUFx2_ASAP7_75t_L, and every output drives 10 fF. Edges refer to the floorplan of the top: the west
edge, the notch's west-facing and south-facing edges, the north edge of the west arm, and the south
edge.

.. list-table:: Clocks, reset and scan
   :header-rows: 1
   :widths: 22 8 8 22 40

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - south (foot of trunk T1)
     - clock, 1.111 ns
   * - ``rp_clk``
     - in
     - 1
     - south
     - clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous, active low, taken through a synchroniser in each domain
   * - ``scan_en``
     - in
     - 1
     - south
     - in 500 ps (functional mode), in 4 ns (shift mode)
   * - ``scan_in[26:0]``
     - in
     - 27
     - south
     - in 500 ps (functional), in 4 ns (shift)
   * - ``scan_out[26:0]``
     - out
     - 27
     - south
     - out 500 ps (functional), out 4 ns (shift)

.. list-table:: Load search and forward response, west edge (lane 1 is the same)
   :header-rows: 1
   :widths: 22 8 8 22 40

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``ld0_valid``
     - in
     - 1
     - in 445 ps
     - search request
   * - ``ld0_ready``
     - out
     - 1
     - out 500 ps
     - 1 whenever out of reset
   * - ``ld0_addr``
     - in
     - 44
     - in 445 ps
     - load address, bits [43:5] are compared
   * - ``ld0_mask``
     - in
     - 32
     - in 445 ps
     - bytes of the line that the load reads
   * - ``ld0_seq``
     - in
     - 10
     - in 445 ps
     - seq of the first store younger than the load
   * - ``ld0_id``
     - in
     - 7
     - in 445 ps
     - returned with the response
   * - ``fwd0_valid``
     - out
     - 1
     - out 500 ps
     - response of lane 0
   * - ``fwd0_id``
     - out
     - 7
     - out 500 ps
     - the load's id
   * - ``fwd0_status``
     - out
     - 2
     - out 500 ps
     - MISS 0, HIT 1, WAIT 2, RETRY 3
   * - ``fwd0_data``
     - out
     - 256
     - out 500 ps
     - the store's data, defined with HIT only

.. list-table:: Allocation and store writes, notch edges (port 1 is the same)
   :header-rows: 1
   :widths: 22 8 8 22 40

   * - Port
     - Dir
     - Width
     - Edge, budget
     - Meaning
   * - ``alloc_valid``
     - in
     - 2
     - west-facing, in 390 ps
     - 2'b00 none, 2'b01 lane 0, 2'b11 both lanes (lane 0 older)
   * - ``alloc_shadow0``, ``alloc_shadow1``
     - in
     - 12 each
     - west-facing, in 390 ps
     - shadow of each lane's store
   * - ``alloc_ready``
     - out
     - 1
     - west-facing, out 500 ps
     - stores can be taken
   * - ``alloc_idx``
     - out
     - 8
     - west-facing, out 500 ps
     - idx of lane 0's store
   * - ``alloc_seq``
     - out
     - 10
     - west-facing, out 500 ps
     - seq of lane 0's store
   * - ``alloc_gen``
     - out
     - 4
     - west-facing, out 500 ps
     - gen of both lanes' stores
   * - ``sta0_valid``, ``sta0_ready`` (out)
     - in, out
     - 1, 1
     - west-facing, in 390 ps, out 500 ps
     - store-address link
   * - ``sta0_idx``, ``sta0_seq``, ``sta0_gen``
     - in
     - 8, 10, 4
     - west-facing, in 390 ps
     - the store written
   * - ``sta0_addr``, ``sta0_mask``, ``sta0_taint``
     - in
     - 44, 32, 1
     - west-facing, in 390 ps
     - address, byte mask, address taint
   * - ``std0_valid``, ``std0_ready`` (out)
     - in, out
     - 1, 1
     - south-facing, in 390 ps, out 500 ps
     - store-data link
   * - ``std0_idx``, ``std0_seq``, ``std0_gen``
     - in
     - 8, 10, 4
     - south-facing, in 390 ps
     - the store written
   * - ``std0_data``, ``std0_taint``
     - in
     - 256, 1
     - south-facing, in 390 ps
     - data, data taint

.. list-table:: Drain, north edge of the west arm
   :header-rows: 1
   :widths: 22 8 8 22 40

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``drain_valid``
     - out
     - 1
     - out 500 ps
     - one store sent to the cache
   * - ``drain_addr``, ``drain_mask``
     - out
     - 44, 32
     - out 500 ps
     - the store's address and byte mask
   * - ``drain_data``
     - out
     - 256
     - out 500 ps
     - the store's data as stored
   * - ``drain_perr``
     - out
     - 1
     - out 500 ps
     - a parity group of the store failed
   * - ``drain_credit``
     - in
     - 1
     - in 500 ps
     - one pulse for each store the cache has written, in drain order

.. list-table:: Branch, untaint, commit and register port, south edge
   :header-rows: 1
   :widths: 22 8 8 22 40

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``br_valid``, ``br_ready`` (out)
     - in, out
     - 1, 1
     - in 610 ps, out 500 ps
     - resolution link
   * - ``br_res``
     - in
     - 12
     - in 610 ps
     - one-hot, the branch's shadow bit
   * - ``br_kill``
     - in
     - 1
     - in 610 ps
     - 0 resolve, 1 kill
   * - ``br_tail_idx``, ``br_tail_seq``
     - in
     - 8, 10
     - in 610 ps
     - tail to restore on a kill
   * - ``untaint_valid``, ``untaint_ready`` (out)
     - in, out
     - 1, 1
     - in 610 ps, out 500 ps
     - untaint link
   * - ``untaint_idx``, ``untaint_seq``, ``untaint_gen``
     - in
     - 8, 10, 4
     - in 610 ps
     - the store untainted
   * - ``untaint_addr``, ``untaint_data``
     - in
     - 1, 1
     - in 610 ps
     - clear the address taint, the data taint
   * - ``commit_valid``, ``commit_ready`` (out)
     - in, out
     - 1, 1
     - in 610 ps, out 500 ps
     - commit link
   * - ``commit_cnt``
     - in
     - 2
     - in 610 ps
     - stores committed, 0 to 3
   * - ``rp_req``, ``rp_we``
     - in
     - 1, 1
     - in 4 ns (``rp_clk``)
     - request level, write
   * - ``rp_addr``, ``rp_wdata``
     - in
     - 4, 32
     - in 4 ns (``rp_clk``)
     - register and write data
   * - ``rp_ack``, ``rp_rdata``
     - out
     - 1, 32
     - out 4 ns (``rp_clk``)
     - acknowledge level, read data


Links
=====

Transfers
---------

Every ready is a flop, is 0 while its domain is in reset, and does not depend on the valid of the same
cycle. While ready is 0, the sender may hold, change or withdraw its offer, and nothing is taken.
Payload inputs are ignored without a transfer, and payload outputs (ids, status, data, addresses,
masks, ``drain_perr``) are defined only while their valid is 1.

Out of reset, ``ld0_ready``, ``ld1_ready``, ``sta0_ready``, ``sta1_ready``, ``br_ready``,
``untaint_ready`` and ``commit_ready`` are always 1. ``std0_ready``, ``std1_ready`` and
``alloc_ready`` follow the rules below.

Allocation
----------

Dispatch offers stores on ``alloc_valid``, and they are taken in a cycle with ``alloc_ready`` = 1.
Lane 0's store gets idx ``alloc_idx`` and seq ``alloc_seq``. Lane 1's store gets the successor of
``alloc_idx`` and ``alloc_seq`` + 1. Both get ``alloc_gen``, and each gets its lane's
``alloc_shadow``, with one bit set for each unresolved branch older than the store.

``alloc_idx``, ``alloc_seq`` and ``alloc_gen`` are flops that show the tail and the current gen. After
n stores are taken in cycle c, they show the tail advanced by n in cycle c+1. Dispatch hands these
values to the units that write the stores.

The shadow of an offered store reflects every ``br_`` transfer of earlier cycles. The bit of a branch
resolved in an earlier cycle is clear, and no store on a path killed in an earlier cycle is offered.
The queue applies a ``br_`` transfer of the same cycle to the offered stores itself. A resolution
clears the branch's bit in them, and a kill drops them, before they reach their entries (see `Write
paths`_). Every store offered in the cycle of a kill is on the killed path and carries the killed
branch's bit.

``alloc_ready`` is 1 in cycle c+1 when, and only when, the clk domain is out of reset, no kill
transferred in cycle c, and at least two entries are free after the allocations of cycle c. The free
count includes the tail restored by a kill and counts a released entry as given under `Drain and
credits`_.

**Kill bubble.** After a kill that transfers in cycle t, ``alloc_ready`` is 0 in cycle t+1. The tail
is restored at the end of cycle t+1, so from cycle t+2 on ``alloc_idx``, ``alloc_seq`` and
``alloc_gen`` show the restored tail and the new gen, and ``alloc_ready`` may be 1 again. Their values
in cycle t+1 are not defined. The bubble keeps the first store after a kill from being given the old
tail, which would leave it outside the ring.

Branch resolution and kill
--------------------------

Each branch gets one transfer, a resolution or a kill, unless a kill of an older branch has removed it
first. ``br_res`` is one-hot and names the branch by its shadow bit. The transfer takes effect at the
end of the cycle after it (t+1 for a transfer in cycle t), on every entry and on every allocation still
on its way to an entry, including the stores offered in cycle t.

A resolution (``br_kill`` = 0) clears the branch's bit in every shadow. The bit is then free for a new
branch.

A kill (``br_kill`` = 1) does four things:

- It invalidates every entry and every allocation on its way whose shadow has the branch's bit.
- It restores the tail to ``br_tail_idx`` and ``br_tail_seq``. The restore wins over any allocation at
  the same edge.
- It increments gen.
- It cancels store-address, store-data and untaint writes on their way to the killed entries.

``br_tail_idx`` and ``br_tail_seq`` are the ``alloc_idx`` and ``alloc_seq`` that dispatch saw when it
dispatched the branch, which is the place of the first store after the branch. A branch between the two
stores of one allocation takes ``alloc_idx`` + 1 and ``alloc_seq`` + 1. Only uncommitted stores
may be killed, so ``br_tail_idx`` lies between the commit pointer (after the commits of the same and
earlier cycles) and the tail (after the kills of earlier cycles), in ring order. Kills may come in
consecutive cycles. Each restores the tail and increments gen, and each is followed by its own bubble.
``alloc_idx`` and ``alloc_seq`` are not defined in the cycle after a kill, so a branch dispatched in that
cycle takes as its tail the ``br_tail_idx`` and ``br_tail_seq`` of that kill, which the queue restores.

Store writes and untaint
------------------------

The store-address writes (``sta0_``, ``sta1_``), the store-data writes (``std0_``, ``std1_``) and the
untaint (``untaint_``) name their store by idx, seq and gen, as allocation gave them. A write lands
only if, when it reaches the entry, the entry at idx is valid and holds the same seq and the same gen.
Otherwise it is dropped with no other effect, although the link accepts it like any other transfer.

A store-address write that lands sets addr, mask and addr_valid, and sets addr_taint to ``sta_taint``
unless addr_untainted is set. A store-data write that lands stores the data with their parity (see
`Parity and injection`_), sets data_valid, and sets data_taint to ``std_taint`` unless
data_untainted is set. An untaint that lands sets addr_untainted if ``untaint_addr`` is 1 and
data_untainted if ``untaint_data`` is 1. A mark clears the effective taint at once and masks any taint
written later, so the result does not depend on the order of an untaint and its store's writes. The
marks stay until the entry is allocated again.

Each store gets one address write and one data write. Both address ports may write one bank in the
same cycle, but not the same idx. The two data ports share each bank's SRAM write port. When
``std0`` and ``std1`` transfer in the same cycle to the same bank, both are accepted, port 0's write
goes first and port 1's one cycle later, and ``std0_ready`` and ``std1_ready`` are both 0 in the next
cycle. Out of reset they are 1 in every other cycle.

A write reaches its entry only after the store's allocation has, and its seq and gen must still be
unique to the store when it arrives. So each write (address, data or untaint) of a store that is
allocated in cycle a must transfer

- in cycle a+2 or later, and
- while fewer than 15 kills and fewer than 1024 allocations have transferred after cycle a.

With these rules a write for a killed or released store can never match a later store in the same
entry.

Commit
------

A commit transfer makes ``commit_cnt`` stores (0 to 3) committed, oldest first, and the commit pointer
advances by ``commit_cnt`` at the end of the next cycle. A commit may cover only stores whose
allocation transferred in an earlier cycle. A committed store is never killed, and it drains once it
is ready.

Drain and credits
-----------------

Stores leave in allocation order. The store at the issue pointer is issued when it is committed, valid,
has addr_valid and data_valid, has no effective taint, and fewer than ``DRAIN_CREDIT_LIMIT`` stores are
outstanding. It must also win its bank's read port (see `Read port`_). Shadow bits do not hold back
a committed store. At the grant the issue pointer advances and the outstanding count rises by one.
The top's output register is loaded three edges after the grant edge, so a store granted in cycle g
is on ``drain_valid`` for one cycle in cycle g+4, with its full address, its mask, its 256 data bits
as stored, and ``drain_perr`` set if a parity group failed. A store that is not ready holds back every
younger one. A store that loses the read port asks again in
the next cycle.

A drained store stays valid, and loads still forward from it, until its credit returns. The cache
sends one ``drain_credit`` pulse for each drained store once it has written the store and every later
load sees it. Credits return in drain order, so the cache holds a store's credit until every earlier
drained store is also written and visible. A credit is a cycle with ``drain_credit`` = 1, so at most
one arrives a cycle, and the first credit for a store comes in the cycle after its ``drain_valid`` at
the earliest.

Each credit releases the oldest store not yet released, clears its valid bit and lowers the outstanding
count by one. For a credit in cycle c,

- the store is still found by searches that transfer in cycle c-1 or earlier and no longer by those of
  cycle c+2 or later (see `Visibility to searches`_),
- the outstanding count is lowered in time for the issue decision of cycle c+2,
- the entry counts as free for ``alloc_ready`` from cycle c+1 at the earliest and from cycle c+3 at the
  latest.

Stores between issue and release count in the occupancy, so credits held by the cache hold entries.

**Rate.** When consecutive committed stores are ready, the read ports are free and credits suffice, one
store leaves each cycle. A store holds a credit from its grant in cycle g until the issue decision of
cycle g+6+k, where its credit comes k cycles after its ``drain_valid`` in cycle g+4. At one grant a
cycle, 5+k stores are then outstanding at each decision, so the reset limit of 16 sustains one drain a
cycle for a cache that returns credits within k = 10 cycles.


Forwarding
==========

Response
--------

Each search that transfers on lane 0 or 1 in cycle t gets one response on the same lane, with
``fwd_valid`` = 1 in cycle t+8 and the load's id. The latency is the same with or without conflicts,
and the two lanes are independent. The load pipeline takes MISS as "read the cache", HIT as "use
``fwd_data``", and WAIT or RETRY as "search again later". The queue keeps no record of a load.

Status
------

A search compares the load with every entry as the entry stands at the compare (edge 3 of
`Forwarding pipeline`_). A **candidate** is a valid entry, older than the load, that either

- has addr_valid = 0 or an effective address taint, or
- has addr[43:5] equal to the load's addr[43:5], and a mask that shares at least one byte with the
  load's mask.

A tainted address is not compared, so the response does not depend on it.

The status follows from the candidates:

1. With no candidate the status is MISS.
2. Otherwise the youngest candidate decides. It is **blocking** if addr_valid is 0, its shadow is not
   0, its effective address or data taint is set, data_valid is 0, or its mask does not cover the
   load's mask (the load reads a byte the store does not write). A blocking candidate gives WAIT.
3. A non-blocking youngest candidate needs its bank's read port in the grant cycle (edge 5). Without
   the grant the status is RETRY.
4. With the grant the store's word is read and its parity checked. If a parity group fails the status
   is WAIT and the error is logged with the lane as its source. Otherwise the status is HIT and
   ``fwd_data`` carries the store's 256 data bits. The load uses the bytes of its mask.

A store whose address is not yet known may write the load's bytes. An older store's data and the
cache's could then both be stale, so such a store is a blocking candidate and the load waits for its
address. Once the address is known and differs, the store is no longer a candidate, and an older store
can forward. A complete store that is younger than the unknown one but older than the load still
forwards, since it is the youngest candidate.

Only the youngest candidate counts. An older complete store behind a blocking younger one gives WAIT.

Read port
---------

Each bank reads one entry a cycle. Three requesters share the port: lane 0 and lane 1, each when its
status would be HIT (rule 3), and the drain, when the store at the issue pointer meets the issue
conditions. Two lanes that want the same entry need two reads. When a bank is wanted, one requester is
granted, and the others lose. A lane that loses answers RETRY, and the drain asks again next cycle.

Which requester wins a contended cycle is free, within two rules that can be seen at the ports:

- A lane gets RETRY only when another requester won its bank in the same cycle. In the cycle of the
  RETRY response, either the other lane shows a read of that bank (HIT, or WAIT with a logged parity
  error) or ``drain_valid`` shows a store of that bank.
- A requester that wants one bank in three consecutive cycles is granted in at least one of them.

The design rotates the priority in each bank over the order lane 0, lane 1, drain. The requester after
the last one granted comes first, and reset leaves lane 0 first.


Pipelines
=========

Forwarding pipeline
-------------------

Edge 1 is the edge that ends the cycle of the load's transfer. The response is visible after edge 8,
in the eighth cycle after the load was presented, which is the limit of 8 cycles. The banks' search
results cross the top to the hub in a cycle of their own (edge 4), so that the select and the read
grant have the next cycle to themselves.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Where
     - Registered
   * - 1
     - top, west end of spine S1
     - load input register (valid, addr, mask, seq, id)
   * - 2
     - bank input
     - search key (addr[43:5], mask, seq, valid)
   * - 3
     - bank output
     - compare and youngest candidate of the bank, per lane (hit, slot, seq, block)
   * - 4
     - top hub, inputs
     - every bank's search results, per lane (hit, slot, block, and for each pair of banks which one's
       candidate is older), with the load's valid and id
   * - 5
     - top hub
     - youngest candidate across the banks, status, read grant of each bank (valid, owner, slot), drain
       issue
   * - 6
     - SRAM input register
     - read address (the grant passes the bank's muxes unregistered)
   * - 7
     - bank output
     - read data, parity result, failing groups, the drain's address and mask
   * - 8
     - top output registers
     - ``fwd0_``, ``fwd1_`` (west end of S1) and ``drain_`` (north end of T1)

The read of a HIT takes the entry's word at edge 6, and the word is still that of the store the compare
chose. The compare sees the entries as they stand after edge 2. A HIT's entry has no shadow bit, so no
kill can free it, and a credit clears valid at the credit's edge 3, so for a load that transferred in
cycle t the entry's credit came in cycle t or later. The slot counts as free for allocation from the
cycle after the credit at the earliest (`Drain and credits`_), a new store's data write transfers at
least two cycles after the store's allocation, and the data reach the SRAM at the write's edge 3. That
is the load's edge 6 at the earliest, and a read and a write of one word at one edge return the old
word.

Drain pipeline
--------------

Each bank registers a drain-ready bit for each of its entries: valid, addr_valid and data_valid set,
no effective taint, and not issued. The top registers every bank's bits again at the hub's inputs, so
that the wires from the far banks have a cycle of their own, and makes the issue decision from these
registers and its commit and credit counts. The decision is made in the same cycle as the arbitration
of edge 5, and the grant is registered there. The SRAM registers the read at the next edge, the bank
registers the data and the entry's address and mask at the one after, and the top's drain output
register is loaded three edges after the grant. The bank marks the entry issued when the grant reaches
it, and its ready bit is clear at the hub's inputs from the third cycle after the grant.

The top forms the requests of the store at the issue pointer and of the store after it, both from
registers, and the grant of the last cycle chooses between them. So consecutive ready stores are
granted in consecutive cycles, and a granted store, whose bit is still set at the hub's inputs in the
two cycles after its grant, is never asked for again: the pointer has left it at the grant and comes
back to its entry only after a whole ring of grants. A ready bit falls before its store issues only by
a kill, and a kill never reaches a committed store. A new store in a killed entry counts as committed
from the fifth cycle after the kill at the earliest, and the killed store's bit is clear at the hub's
inputs from the fourth.

The first issue decision that can grant a store follows from the last of its conditions to be met:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Last condition, in cycle t
     - First decision
     - ``drain_valid`` at the earliest
   * - commit
     - t+2
     - t+6
   * - store-address write, store-data write, untaint
     - t+5
     - t+9
   * - store-data write on port 1 of a pair to one bank
     - t+6
     - t+10
   * - credit, with the outstanding count at the limit
     - t+2
     - t+6

The store must also be at the issue pointer, which it reaches in the cycle after the grant of the
store before it, and win its bank's read port.

Write paths
-----------

The table gives the edge at which each action changes the entries, with edge 1 at the end of its
transfer cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Action
     - Edge
     - Path
   * - allocation
     - 3
     - top allocation register, bank register stage, entry
   * - store-address write
     - 3
     - top input register, bank register stage, entry
   * - store-data write
     - 3
     - top input register, bank register of the selected word, SRAM write and data_valid (edge 4 for
       port 1 of a same-bank pair)
   * - untaint
     - 3
     - hub register, bank register stage, entry
   * - resolution, kill
     - 2
     - hub register, every entry, the allocations and writes on their way, tail and gen
   * - commit
     - 2
     - hub register, commit pointer
   * - credit
     - 3
     - input register, release pointer and outstanding count (edge 2), entry valid (edge 3)

An allocation clearing an entry wins over a write that reaches the entry at the same edge, and a kill
cancels a write that reaches a killed entry at the same edge.

A resolution or kill that transfers in the cycle of an allocation does not act on the stores as the top
registers them. The top allocation register takes them with the shadow that dispatch offered, and at edge 2
the hub's branch register, which every bank receives, clears the branch's bit in them or drops them as they
pass into their bank's allocation stage. That is the edge at which the same transfer reaches every entry and
the allocations one stage further on, so the broadcast still reaches every entry's shadow and valid bits one
cycle after the input register. The branch inputs end at their first registers: the branch register, and the
flop of ``alloc_ready``, which a kill input takes to 0 for the next cycle.

Visibility to searches
----------------------

A search decides on the entries as they stand at its compare, which combines every action that changed
them before. For an action that transfers in cycle t (allocation, store-address or store-data write,
untaint, resolution, kill, or the release by a credit):

- every search that transfers in cycle t+2 or later sees it,
- no search that transfers in cycle t-1 or earlier sees it,
- a search that transfers in cycle t or t+1 may or may not see it.

A response depends only on the state at the compare. A store killed or released after the compare
still gives the status decided there, and a HIT still returns its data.

The load pipeline must keep the same rule for allocations. A load searches at the earliest in the
second cycle after the allocation of the youngest store older than it, since an earlier search may
miss that store.


Register port
=============

Handshake
---------

The register port is a four-phase handshake on ``rp_clk`` whose access is carried out in the ``clk``
domain. The requester works as follows:

1. It drives ``rp_we``, ``rp_addr`` and ``rp_wdata``.
2. At a later ``rp_clk`` edge it raises ``rp_req``, and it holds all four until it sees ``rp_ack``
   high.
3. It lowers ``rp_req``, and waits for ``rp_ack`` to fall before the next access.

The request level passes two ``clk`` flops. On its rising level the access is done in the ``clk``
domain with the address, write flag and data that were stable while the request was high. Read data
are held in a ``clk`` register. An acknowledge level passes two ``rp_clk`` flops back, and when it
rises ``rp_rdata`` is loaded from the held register and ``rp_ack`` rises with it. ``rp_ack`` falls in
the same way after ``rp_req`` falls. ``rp_rdata`` is valid while ``rp_ack`` is high after a read.

``rp_ack`` rises within 8 rising edges of ``rp_clk`` after the edge that raised ``rp_req``, and falls
within 8 after the edge that lowered it. This holds while ``clk`` is at least as fast as ``rp_clk``. A
write is done in the ``clk`` domain before ``rp_ack``
rises. A read returns the register as it stood in one ``clk`` cycle between the rise of ``rp_req``
and the rise of ``rp_ack``. Accesses do not stall any link.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Addresses 5 to 15 read 0 and
ignore writes, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 6 20 14 12 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ID
     - read-only
     - 0x00081801
     - [7:0] version 0x01, [15:8] entries a bank (24), [23:16] banks (8)
   * - 1
     - DRAIN_CREDIT_LIMIT
     - read, write
     - 16
     - [5:0] the credit limit, 1 to 63. A write whose bits [5:0] are 0 is ignored and the value kept.
   * - 2
     - PERR_LOG
     - read, a write of any value clears it
     - 0
     - [0] valid, [1] overflow, [3:2] source (0 lane 0, 1 lane 1, 2 drain), [11:4] idx, [15:12] lowest
       failing group, [23:16] error count (stops at 255)
   * - 3
     - PERR_INJECT
     - read, write
     - 0
     - [15:0] armed parity groups. Cleared by the write that takes them.
   * - 4
     - STATUS
     - read-only
     - 0
     - [7:0] occupancy, [15:8] release idx, [23:16] issue idx, [31:24] commit idx

A new credit limit applies to issue decisions from the cycle of the write. If it is below the
outstanding count, no store is issued until credits bring the count below it. STATUS shows the four
fields as they stood in one cycle.


Parity and injection
====================

An entry's SRAM word is word[275:0] = {4'b0, parity[15:0], data[255:0]}, and SRAM k of the bank holds
word[46k+45:46k]. Parity group g covers data[16g+15:16g] with even parity, parity[g] being the XOR of
the group's 16 bits. The store-data write computes the parity, and every read (a granted search or a
drain) checks all 16 groups.

A failing search read gives WAIT on its lane. A failing drain read sends the store with its data as
stored and ``drain_perr`` = 1, and its credit is handled like any other. Each failure is logged in
PERR_LOG with its source, the entry's idx and its lowest failing group. The first failure while the log
is not valid sets valid and fills the fields, which then hold until the log is cleared. A failure while
valid is set only sets overflow. If several reads fail in one cycle while the log is not valid, the one
with the lowest source code fills the fields and overflow is set as well. Each failure raises the count,
which stops at 255. A failure is in PERR_LOG from the second cycle after its response or
``drain_valid``.

PERR_INJECT lets a testbench plant an error through the ports. While its mask is not 0, the next
store-data write that transfers takes the mask: if it lands, it stores the parity of the armed groups
inverted. The register clears to 0 when that write transfers, whether or not it lands (a dropped write
uses the mask up). If port 0 and port 1 writes transfer in one cycle, port 0's takes the mask. Every later
read of that store fails in those groups, so a search that finds it gets WAIT until the store is
released, and its drain sets ``drain_perr``.


Reset
=====

``rst_n`` is asynchronous to both clocks. Each domain takes it through a two-flop synchroniser, and
every other flop has a synchronous reset. The bank's reset is the top's synchronised ``clk`` reset.
Both clocks must run while ``rst_n`` is low. Outside reset either clock may stop and restart. The
acknowledge bound counts only while ``clk`` runs.

**Minimum length.** ``rst_n`` must stay low for at least 4 ``rp_clk`` periods and at least 16 ``clk``
periods. ``rst_n`` may be high for any time between two resets. A domain's synchroniser passes the low level after two edges, or three when its first flop
goes metastable, and the next edge resets the domain's flops, so four edges of each clock reset it.
Sixteen ``clk`` periods give the core domain margin. With the nominal clocks the ``rp_clk`` figure sets
the length at 40 ns, which is also long enough for the register requester's lowered ``rp_req`` to
reach the ``clk`` domain before its reset ends.

**Entry into reset.** The ``clk`` domain's flops are reset at the third or fourth rising edge of
``clk`` after ``rst_n`` falls. From that edge until the reset ends every ready is 0, ``fwd0_valid``,
``fwd1_valid`` and ``drain_valid`` are 0, and ``drain_credit`` is ignored while ``rst_n`` is low. A transfer taken between the
fall of ``rst_n`` and that edge is lost with the rest of the state. A search not yet answered gets no
response, a store not yet on ``drain_valid`` is not sent, and writes on their way do not land. The
``rp_clk`` domain likewise resets at the third or fourth ``rp_clk`` edge and holds ``rp_ack`` at 0.

**State after reset.** Every entry is invalid. The tail, commit, issue and release pointers are at
idx 0, seq and gen are 0, no credit is outstanding, and the credit limit is 16. PERR_LOG and
PERR_INJECT are 0, and the read-port priority starts at lane 0. SRAM contents are kept but cannot be
read, since data_valid is clear. ``alloc_idx``, ``alloc_seq`` and ``alloc_gen`` show 0.

**End of reset.** Every ``clk`` ready, ``alloc_ready`` included, rises at the third or fourth rising
edge of ``clk`` after ``rst_n`` rises, all at the same edge. A transfer may be offered in the first
cycle with ready = 1.

**Outstanding credits.** The cache shares the core's reset and cancels every credit it owes for stores
sent before the reset. It sends no credit for such a store after ``rst_n`` rises. The first credit
after a reset belongs to the first store drained after it.

**Register port.** The requester lowers ``rp_req`` within one ``rp_clk`` period after ``rst_n`` falls
and keeps it low until ``rst_n`` rises. An access in progress is abandoned. Whether its write was done
or not, every register holds its reset value after the reset. ``rp_req`` may rise in any ``rp_clk``
cycle after ``rst_n`` rises. The access is then done once the ``clk`` domain is out of reset, and
``rp_ack`` rises no earlier than the ``rp_clk`` domain leaves reset.

The one reset input resets both domains. A pulse shorter than the minimum can reach one domain alone,
or none, and is not allowed. After it, the block's behaviour is undefined until a reset of full length.


Scan
====

The top has 27 scan chains. Chains [3b+2:3b] belong to bank b, which has ports ``scan_en``,
``scan_in[2:0]`` and ``scan_out[2:0]``. The top passes ``scan_in`` to each bank and the bank's
``scan_out`` to its own port. Chains 24 and 25 are the top's own ``clk`` chains, and chain 26 is its
``rp_clk`` chain. In the RTL, ``scan_out`` is 0 at both levels, and the layout stitches the chains.
In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored. In shift mode every clock runs at
10 ns, and ``scan_en`` = 1 shifts each chain by one flop a clock edge. Shift mode leaves the state
undefined, so a reset of full length must follow it.


Protocol errors
===============

The user must never do the following. The block's behaviour after any of them is undefined, and a
testbench checks that its stimulus keeps clear of them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Link
     - Error
   * - any write link
     - an idx of 192 or more
   * - ``sta_``, ``std_``, ``untaint_``, ``commit_``, ``br_``
     - a transfer after a reset for a store or branch dispatched before it: the sending units drop what
       they hold when the reset begins, since a held write would otherwise land on the new store at the
       same idx, seq and gen
   * - ``alloc_``
     - ``alloc_valid`` = 2'b10
   * - ``alloc_``
     - a shadow that does not reflect a ``br_`` transfer of an earlier cycle, or a store offered from a
       path killed in an earlier cycle
   * - ``alloc_``
     - a store offered in the cycle of a kill without the killed branch's bit
   * - ``br_``
     - ``br_res`` not one-hot, or naming a branch that is not dispatched and unresolved
   * - ``br_``
     - a kill whose ``br_tail_idx`` and ``br_tail_seq`` are not the tail at the branch's dispatch, or
       that would kill a committed store
   * - ``sta_``
     - ``sta0`` and ``sta1`` naming one idx in one cycle, or a second address write for a store
   * - ``std_``
     - a second data write for a store
   * - ``sta_``, ``std_``, ``untaint_``
     - a write before cycle a+2 of its store's allocation in cycle a, or after 15 kills or 1024
       allocations since then
   * - ``commit_``
     - a commit that passes the tail, or covers a store allocated in the same cycle
   * - ``drain_credit``
     - a credit with no drained store waiting for one, a credit out of drain order or before the cache
       has made the store visible, or a credit in the cycle of its store's ``drain_valid``
   * - ``drain_credit``
     - a credit after ``rst_n`` rises for a store sent before the reset
   * - ``rp_``
     - ``rp_we``, ``rp_addr`` or ``rp_wdata`` changing in the ``rp_clk`` cycle of the ``rp_req`` rise
       or while ``rp_req`` is high before ``rp_ack``, ``rp_req`` rising before ``rp_ack`` has fallen,
       or ``rp_req`` high while ``rst_n`` is low (after the first ``rp_clk`` period)
   * - ``rst_n``
     - a low pulse shorter than the minimum, or a clock stopped while ``rst_n`` is low
   * - ``scan_en``
     - 1 in functional operation


Examples
========

Forwarding past a store with an unknown address
-----------------------------------------------

Store A (idx 12, seq 76) is complete. Its address is 0x2400 (line 0x120), its mask 0x000000FF, its
shadow 0, and it carries no taint. Store B (idx 13, seq 77) has been allocated, but its address write
has not come. A load to address 0x2400 with mask 0x0000000F and seq 78 searches on lane 0 in cycle 0.

- A and B are both candidates, A by its address and B because its address is unknown. The youngest is
  B, which blocks, so ``fwd0_status`` is WAIT in cycle 8.
- B's address write (address 0x3000, another line) transfers in cycle 20. The load searches again in
  cycle 22 and sees the write. A is now the only candidate and does not block. If bank 4 (A's bank)
  grants lane 0, the response in cycle 30 is HIT with A's data.
- Had the load searched again in cycle 20 or 21, it might see B's address or not, and the response
  would be WAIT or HIT.
- Had B's address been 0x2400 with mask 0x00000003, B would be the youngest candidate and would block,
  since its mask does not cover the load's. The response would be WAIT.
- Without A, the first search also gives WAIT and not MISS, so the load never reads the cache's stale
  bytes.

A kill at idx 40 with a late write
----------------------------------

Branch 5 was dispatched when the tail was idx 40, seq 296, and the ten stores after it (idx 40 to 49,
seq 296 to 305) carry shadow bit 5 and gen 3. Store X at idx 40 still waits for its address.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 100
     - Kill of branch 5 (``br_res`` = 0x020, ``br_tail_idx`` = 40, ``br_tail_seq`` = 296). Any store
       offered in this cycle carries bit 5. The top allocation register takes it, and it is dropped at the
       end of cycle 101 on its way into its bank.
   * - 101
     - ``alloc_ready`` = 0. At the end of the cycle entries 40 to 49 become invalid, the tail becomes
       idx 40, seq 296, and gen becomes 4.
   * - 102
     - ``alloc_idx`` = 40, ``alloc_seq`` = 296, ``alloc_gen`` = 4, ``alloc_ready`` = 1. Store Y is
       allocated at idx 40 with seq 296 and gen 4.
   * - 110
     - X's late address write (idx 40, seq 296, gen 3) transfers. Entry 40 holds Y with gen 4, so the
       write is dropped. A younger load to X's address still sees Y as a candidate with an unknown
       address and gets WAIT.
   * - 112
     - Y's own address write (gen 4) transfers and lands at the end of cycle 114.

Without the gen, X's write would match Y's idx and seq, and Y would forward and drain with X's address.
Had dispatch offered Y in cycle 101, Y would have been given the old tail idx 50 and left outside the
ring.
