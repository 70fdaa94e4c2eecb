=====================================
llc_slice: design plan and specification
=====================================

llc_slice is one slice of the keyed-index last-level cache of a security-hardened
application processor. Sixteen slices make the 4 MB shared cache. A slice holds
256 KB in 16 skewed ways: eight hardened banks (``llc_bank``, instances
``u_bank0`` to ``u_bank7``), each with two ways of 256 sets of 64-byte lines.
Every bank has its own set index, taken from one encryption of the line address
with the QARMA-64 block cipher, as in the ScatterCache design ("ScatterCache:
Thwarting Cache Attacks via Cache Set Randomization", Section 4). Tags hold the
full line address, the security domain and the key epoch. Replacement is random.

The slice runs on ``clk`` at 941 ps (1.0625 GHz) in ASAP7 at SS, 0.63 V, 100 C.
Control registers sit on an AHB-Lite port on ``hclk`` (2.5 ns), asynchronous to
``clk``.

Each figure below gives its source: the partition hand-off sheet (the
requirements), a derivation in this document, or a named run in ``runs/``.

Geometry
========

========================  =====================================================
Item                      Value
========================  =====================================================
Line                      64 B; line address LA = addr[39:6], 34 bits
Banks                     8, two ways each, 256 sets
Ways                      16 (candidate k = 2b + w for bank b, way w)
Macros per bank           10 ``fakeram_256x128`` (1RW, 256 x 128, no write mask)
Tag entry                 41 bits + 7 SEC-DED check bits, 48 bits a way
Data check bits           (72,64) SEC-DED per 64-bit word, 8 words a line
========================  =====================================================

Every macro sits behind the wrapper ``sram_256x128``. In each bank:

* T holds the tags. Row = set, bits [47:0] hold way 0, bits [111:64] way 1,
  bits [63:48] and [127:112] are written zero.
* D(w,q), w = 0..1, q = 0..3, holds quarter q (bytes 16q to 16q+15) of the
  lines of way w. Row = set.
* C holds the data check bits. Row = set, bits [63:0] way 0 and [127:64] way 1,
  eight check bytes a way, byte j for word j (bytes 8j to 8j+7 of the line).

A tag entry is ``{valid, dirty, epoch, dom[3:0], la[33:0]}``, bit 40 down to
bit 0. A hit needs valid and an exact match of bits 38:0 (39 bits) with the
probe key ``{epoch, dom, la}``.

Tag check bits: the 48-bit codeword is ``{p[6:0], entry[40:0]}``. Bits p[5:0]
are Hamming parity bits over the positions of the entry bits in a 47-bit
Hamming code, and p[6] is the overall parity of the other 47 bits (SEC-DED).
The data code is the same construction over 64 data bits (7 Hamming bits and
one overall parity bit). The exact bit assignment is defined once in
``rtl/secded_pkg.sv`` and used by the model and the RTL alike.

Index cipher
============

QARMA-64 with r = 5, S-box sigma2, key ``w0 || k0`` (128 bits), tweak = the
domain ID zero-extended to 64 bits, plaintext = LA zero-extended to 64 bits
(Avanzi, "The QARMA Block Cipher Family", Sections 2 and 3). Bank b takes
``C[8b+7:8b]`` of the ciphertext as its set index.

The cipher is unrolled into 12 S-box layers and pipelined in four register
stages (``llc_cipher``). It accepts one encryption a cycle. Each input carries
a key select (current or next key), so requests and the rekeying engine can
share it from cycle to cycle. The test vector of the cipher paper (P =
fb623599da6e8127, T = 477d469dec0b8762, w0 = 84be85ce9804e94b, k0 =
ec2802d4e0a488e9, C = c003b93999b33765) is checked in ``tests/cases``.

Slot protocol
=============

The slice issues one operation every two cycles. We call the two cycles a slot,
and number bank cycles from the cycle B0 in which an operation's lookup command
is at the bank's ports. B0 is always an even cycle of the slot counter.

* L cycles (odd, B1): every bank reads one T row for the broadcast lookup.
* W cycles (even): each bank makes at most one write to T, D and C. All writes
  are commanded by the top.

A bank also reads D and C in the odd cycle B3 of an operation when the lookup
asks for a line or an image. Reads are always in odd cycles and writes in even
cycles, so no macro port is ever asked for two accesses in one cycle.

Operation kinds
---------------

============  ==============================================================
Kind          Use
============  ==============================================================
READ          request; a hit bank reads its line and returns it
WRITEBACK     request; hit: set dirty and write the line; miss: allocate
FLUSH         request; hit: read the line, invalidate, write back if dirty
FILL          a fill from ``mem_fill``: absence check, allocate if allowed
SCAN          rekeying: read row s in every bank
MOVE_OUT      rekeying: read one old-epoch line and invalidate it
MOVE_IN       rekeying: install a moved line at its new index in its bank
REPAIR        tag repair: a fix lookup of one bank row, which writes the row
              back corrected (Errors)
============  ==============================================================

Pipeline of one operation
-------------------------

================  ============================================================
Bank cycle        Action
================  ============================================================
B0                lookup command at the bank ports; bank input registers load
B1 (L)            T read of the lookup row
B2 (W)            raw compare of both ways, syndromes; lookup result registers
B3 (L)            ``lk_*`` outputs valid; D and C read if asked
B4                line and check bits captured into an FVB entry; C image kept
B5                beat 0 (bytes 0-31) corrected, return register loads
B6                ``rt_*`` beat 0 out; beat 1 corrected. Top's action at ports
B7                ``rt_*`` beat 1 out; ``wd_*`` beat 1 at ports
B8 (W)            T, D and C writes of the action
================  ============================================================

At the top, the lookup results of all eight banks reach the head in B5 (one
register stage at the spine midpoint, one at the head). The decision (hit,
victim, write-back, response) is made in B5 and registered. In B6 the action
command and the first line beat are at the target bank's ports.

The replay of a lookup that saw a non-zero syndrome (``cmd_lk_fix``) takes two
slots: the bank corrects the row in B2 and runs the rest of the pipeline two
cycles later, as if the operation had been issued in the next slot with the
corrected row in place of the array row. The top issues nothing in that next
slot.

Cycle table of a hit
--------------------

Counted from the edge that accepts the request. The farthest bank (row 3) has
the same timing as every other bank, since the spine wires have a full cycle.

=====  ===================================================================
Cycle  Action
=====  ===================================================================
c0     request on ``req_*``; the accepting edge loads the ingress register
c1-c4  cipher, four register stages
c5     issue logic; issue register at the head (spine stage 1)
c6     command down the spine; bank input registers (spine stage 2), B0
c7     T read (B1)
c8     39-bit compare and valid, flopped (B2)
c9     D and C read (B3)
c10    line captured, 512 + 64 bits (B4)
c11    beat 0 corrected, bank output register (B5)
c12    return network, row stage beside the bank's row
c13    return network, stage at the spine midpoint
c14    return network, head; response output stage loads
c15    ``rsp_valid`` with beat 0; the edge ending c15 takes it
=====  ===================================================================

A hit therefore returns its first beat 15 cycles after acceptance. The limit is
16. The row stage keeps every top register off the banks' pins across the spine
(runs/llc_slice_cts.rst, run 8 probe: the midpoint merge register -122.4 ps, the
event registers -122 to -130 ps after the tree). The ingress accepts a first beat only in the cycle that lines the request up
with a slot, so no alignment cycle is added after acceptance; latency counts
from acceptance. A READ first offered in an even cycle to an idle slice is
accepted two cycles after it is offered, since ``req_ready`` rises for a first
beat only after an odd cycle in which ``req_valid`` was seen (Write-back data
buffer, request capture). A READ offered right after a WRITEBACK's beat 1 waits
one slot when the buffer's next entry is still held, since readiness then
counts buffer room before the next operation is known. While rekeying, a request probes
the old index in one slot and the new index in the next, so a hit through the
second probe returns after 17 cycles against a limit of 17. A request that
meets no other request is then not accepted into the three slots after one of
the engine's moves, so that the move does not delay it (Rekeying).

Write-back data buffer
----------------------

A WRITEBACK carries its line in two beats, and the requirements' throughput of
one request per two cycles covers write-backs (the specification's goal
``bench_wb_line_interval``: at most 2.0 cycles a line). The ingress keeps every
accepted line in the write-back data buffer (``llc_wbbuf``) until its beats go
down the spine. Counted as in the cycle table of a hit:

=====  ===================================================================
Cycle  Line of a WRITEBACK
=====  ===================================================================
c0     beat 0 on ``req_data``; the accepting edge loads it into an entry
c1     beat 1 on ``req_data``; its edge loads it into the same entry
c1-c4  cipher, four register stages
c5     issue; the first probe waits here while beat 1 is still awaited
c6     B0 at the banks
c11    B5, decision; beat 0 read into the ``wd_`` register
c12    B6, beat 0 at the bank's ports; beat 1 read into the ``wd_``
       register; the entry is free at the edge that ends c12
=====  ===================================================================

An entry is held from the edge that ends c0 to the edge that ends c12: twelve
cycles, six slots. At one WRITEBACK a slot, the WRITEBACKs accepted in c0, c2,
..., c10 hold six entries in c12, and the one accepted in c12 takes the entry
that the same edge frees: the readiness decided in c11 counts an entry whose
decision in c11 frees it by the next edge. Six entries hold the line rate;
five would let five WRITEBACKs through in six slots (2.4 cycles a line; the
bench's workload run with five entries gives 2.35 and fails the bound), and
the single line buffer before held the stream to 14 cycles a line. A replay, a
second probe while rekeying or a hold at the issue stage keeps an entry longer;
the ingress then holds ``req_ready`` low for the next WRITEBACK until its entry
is free, while READ and FLUSH requests pass. Entries are taken in turn, and the
decision finds its entry by the request's in-flight table index, since a
replayed WRITEBACK is decided after requests accepted behind it. The buffer
holds 6 x 512 data registers and 6 five-bit indices; each 256-bit beat register
loads only at an edge that registers mark (beat 0: an even edge that may take a
WRITEBACK's first beat; beat 1: while it is awaited), so its clock gate is shut
in idle.

Fill buffer
-----------

Each READ miss takes two slots: its own lookup and its fill's. Saturating READ
misses therefore run at one fill every two slots (4 cycles a miss) at best. The
fill buffer (``llc_memport``) holds each fill from its beat 0 until its line
and its answer have been read. Counted from the cycle in which beat 0 is on
``mem_fill`` (an odd cycle, the fill offered at once):

=====  ===================================================================
Cycle  Fill
=====  ===================================================================
c0     beat 0 on ``mem_fill_data``; the edge loads it into a free entry
c1     beat 1; the edge loads the cipher input register with the fill
c2-c5  cipher, four register stages (the address came with beat 0)
c6     issue logic; issue register at the head
c7     B0 at the banks
c12    B5, decision; the line's beat 0 read from the entry
c13    B6, the line's beat 1 read from the entry
c14    B7, the answer's beat 0 read from the entry
c15    B8, the answer's beat 1 read from the entry; the entry is free at the
       edge that ends c15 (``fb_free``)
c16    ``mem_fill_ready`` high; the edge that ends c16 takes the next beat 0
       into the entry
=====  ===================================================================

An entry thus serves one fill in 16 cycles at best (bench trace of the
workload run: beat 0 taken at the edge that ends cycle 9797, the next beat 0
into the same entry at the edge that ends 9813). A fill whose beat 0 comes in
an even cycle waits one cycle more for the cipher input, and each slot it
waits at the cipher input or the issue stage adds two. At one fill every
four cycles, 16 / 4 = 4 entries are needed. Two entries held the misses to
8 cycles each (bench, 8.02); three would allow 16 / 3 = 5.3. Freeing the entry
earlier does not lower the count: the line's beat 1 is read in B6 (c13), so
an entry serves at most one fill in 14 cycles (14 / 4 = 3.5, still four), and
the one read port keeps the answer's reads after the line's. Four entries have
no slack: a slot that a fill loses is lost to the stream, since the one read
port also allows no fill decided in the slot after another fill.

Each entry holds 512 data bits, the line address, domain and ID (50 bits)
and seven state and flag bits: 569 registers. Beat 0 and the fill's fields
load under four clock gates of an entry, opened by the registered choice of
the entry; beat 1 loads under four more, opened while the entry awaits it.
Both are shut in idle, since ``mem_fill_ready`` is then low.
``mem_fill_valid`` reaches only the four entries' three-bit states, the
receive flag and ``mem_fill_ready`` (14 registers): the error flags load
with their beats, the receiving entry's index follows the free entry while
no fill is received, and the fix flag clears when the entry is freed. Ready
fills are offered to the cipher in turn from the entry after the last one
issued, so a ready fill waits behind at most three others.

In-flight table
---------------

A READ miss holds its in-flight table entry from acceptance to its fill's
decision: 13 cycles from acceptance to ``mem_req`` (cycle table of a hit: the
decision in c11, then the request stage), the memory's latency (43 cycles
from ``mem_req`` to the fill's beat 1 with the bench's controller at 40), and
11 cycles from the fill's beat 1 to its decision (c1 to c12 above), some 67
cycles with no wait. In the bench's workload run the table held 14.5 entries
on average at 5.14 cycles a request while it bound (four fill entries, 16 table
entries): 74 cycles an entry, waits at the issue stage included. One miss every
four cycles thus needs 74 / 4 = 18.5, that is 19 entries; the table has 20,
one to spare, and the five-bit index that 17 or more entries need is carried
by the ingress, the write-back data buffer, the cipher's tag and the issue
descriptors, and the decision. An entry costs 75 registers: 10 flags, the
kind, line, domain and ID (52 bits), the nine group compare results of the
pins and four one-bit compare, token and fill-match registers; with the four
comparators of its line (34 bits each) beside them. Together the four fill
entries and the four table entries add 1,466 registers to the top (the
elaborated RTL counted by module: 1,143 in the fill buffer, 300 in the table,
23 where the index grew a bit). The fill buffer has 32 clock gates of its own,
eight for each entry (before: eight, and one that synthesis inferred for the
beat-1 half of each of the two entries).

With both, the bench's workload run gives 4.25 cycles a READ miss (4.40 in
sign-off's bench run, at another seed of the simulator). What is left is the
slice's scheduling: an operation held by rule 2 of the slot scheduling rules
(its set against a FILL in the three slots before) or a FILL held by the one
fill read port loses its slot, and the fill stream, at one fill every two
slots, cannot make it up (14 slots held between the first and the last answer
of the run's 96 misses; 26 at sign-off's seed). The memory answers at once and
is not the cause.

Slot scheduling rules
---------------------

The top holds an operation at the issue stage until all of these hold:

1. Same line. No entry of the in-flight table has the same LA (the domain is
   not compared, so a write-back of another domain's copy also holds a miss).
   A replay obeys this rule against every entry but its own.
2. Same set. No modifying operation issued in the previous three slots has the
   same set index in any bank. Modifying kinds are WRITEBACK, FLUSH, FILL,
   MOVE_OUT, MOVE_IN, REPAIR and every replay. Their writes land in B8, so a
   lookup issued four slots later reads the new row. A replay counts as issued in its
   second slot, since its writes land two cycles later.
3. Space. The egress queue has room for the operation's response beats, the
   write-back queue has one free entry for an operation that can evict
   (WRITEBACK, FILL, FLUSH, MOVE_IN), the miss queue has one free entry for a
   READ, and the in-flight table (20 entries) has room for a request. The
   egress holds thirteen beats: an eleven-beat queue and the two-beat output
   stage. Thirteen cover the reservation's round trip at the line rate since
   the return network's row stage (the bench's saturating hits fell to 2.39
   cycles a request at twelve with the row stage; before it, twelve held and ten
   gave 2.49).
   The probe that holds the reservation takes it at each of its issues and
   keeps it to its decision: the first issue of a request, fill or MOVE_IN,
   and every replay of it. A replay decision gives the reservation back, and
   the replay waits at the issue stage for room as a first issue does. While
   rekeying, a request's first probe takes the reservation and its second
   probe takes none at its first issue. A first probe that misses hands the
   reservation to its second probe, or gives it back when that probe was
   decided to replay and its replay has not issued. A second probe's replay
   takes the reservation at its issue once its first probe has missed, and
   does not issue in a slot in which a probe of its request is decided.
4. Rekey slot. While rekeying, a slot that is due to the rekeying engine is
   not given to a request.

While rekeying, rule 2 compares the set indices of both probes. Fills,
replays, repairs, second probes and rekeying operations share the cipher with
new requests, and an operation held at the issue stage freezes the cipher.
The other conditions (rules 1 and 2, a WRITEBACK's beat 1 on its way, the
slot after a replay) hold it only for operations ahead of it or for the ports.
Under rule 3, room is
held only by issued operations (they decide in fixed time), by decided
operations whose beats and write-backs drain through the ports, and by at most
one request whose first probe missed while its second probe is still behind
the issue stage (two beats and one write-back entry). An operation needs at
most two of the thirteen beats and one of the four entries, so it never waits
for room that only an operation behind it frees. A repair goes before a
replay, and only the engine's reserved slot goes before a repair.

Rule 2 makes every lookup see all earlier writes to its row, so no decision is
taken on a stale row. An earlier READ that hit a way which a later operation
replaces reads its line in B3, before the later operation's D write in B8.

FVB
---

Each bank has ``FVB_DEPTH`` fill and victim line entries (512 data bits and 64
check bits). An outgoing line (hit, victim candidate, move-out) takes an entry
at B4 and frees it when beat 1 enters the return register (B6). The line
beats of an action land in the bank's input register in B6 and B7. Beat 0 then
takes an entry at the end of B7, and the D write in B8 takes beat 0 from the
entry and beat 1 from the input register. Lifetimes are fixed, so the top needs no credit. With one operation a
slot, at most one outgoing and one incoming line are live in a bank at any
cycle, so two entries hold the line rate. ``FVB_DEPTH`` is 2 or 3, chosen from
the first synthesis (``runs/``).

Victim choice
-------------

For an allocation the top takes r = bits 3:0 of a 32-bit Galois LFSR
(polynomial x^32 + x^22 + x^2 + x + 1: shift right, and XOR 0x80200003 when
the bit shifted out is 1). It resets to 32'h1 and LFSR_SEED loads it. r is
the value at the issue of the WRITEBACK, FILL or MOVE_IN. The LFSR advances at
the decision (B5) of each install, so an operation issued in that cycle or
before reads the value before it. The victim is the first invalid candidate
k at or after r, cyclically, else candidate r. The bank that holds candidate r
reads that way's line in B3 (``cmd_lk_rdcand``), so a dirty victim is already on
its way when the decision is made. WRITEBACK, FILL and MOVE_IN lookups make no
hit read, so at most one bank drives the return network in any slot. Their
candidate read is made even when candidate r is the hit line, and a data error
in its beats is counted.
For MOVE_IN, the victim is the first invalid way of the line's own bank at or
after way r[0], cyclically, else way r[0]; the bank reads way r[0]'s line. (A
way of that bank that already holds the line under the new key is taken
first.) A lookup that reads a candidate way whose
entry is invalid reads no line and sends no beats.

Return network
--------------

Each operation owns the return slot B6, B7 of its own lookup. The beats pass
three register stages: a row stage beside each bank row (the row's two banks
merged, zero when neither returns; it also holds the banks' ECC event pulses), the
merge register at the spine midpoint, and the head, which takes beat 0 in an even
cycle and beat 1 in the odd cycle after. A READ or FLUSH
hit, or the victim candidate of an allocating operation, uses it. The network
never stalls: the top reserves egress space for every response and
write-back-queue space for every possible victim before it issues. The head
sends response beats to the egress queue, victim beats to the write-back queue
at the spine foot and move-out beats to the rekey line buffer. Beats of a
candidate that was not chosen are dropped. A fill's answer and a READ answered
from the rekey line buffer (Rekeying) have no beats on the network: their beats
are read from their buffer into a response register at the head, in the
operation's own return slot.

Hazards
=======

Each hazard below is decided here and tested by the bench (``doc/review.rst``).

* Same line. The in-flight table holds every line with an operation in flight:
  requests from issue until retired, READ misses until their fill has been
  processed, victims and flushed dirty lines until ``mem_wb`` accepts their
  second beat, and moving lines from MOVE_OUT until MOVE_IN. Later operations
  on the line wait before the cipher: a new request in the request register,
  a replay or a second probe at the cipher input. A READ of a moving line does
  not wait (Rekeying).
* A miss goes to ``mem_req`` at the decision. Its line stays in the in-flight
  table, so no WRITEBACK or FLUSH of the line can overtake the fill, and the
  fill installs the data that memory held when the miss was served.
* Same row. A T write carries both ways' entries, taken from the operation's
  own lookup. Rule 2 guarantees that no other write to the row happened in
  between, except a scrub, which writes the same content corrected.
* A D write never overtakes an earlier D read of the same set and way: reads
  are in B3 and writes in B8, both in issue order.
* Fills never wait on another channel. A fill that cannot install (line
  present, ``mem_fill_err``) only answers its requester. The first beat of a
  fill offered after a cycle without one waits one cycle for ``mem_fill_ready``
  (see Clocks and resets, the fill channel's clock gates).

Rekeying
========

Software writes KEY_NEXT0..3 and then CTRL.REKEY. The top copies the next key,
sets the new epoch to the inverse of the current one, and from then on every
request probes twice: the old index with the old epoch, then the new index with
the new epoch. Fills and allocations use the new key and epoch. Once every
operation issued under the old key alone has retired, the engine works through
the rows s = 0 to 255:

1. SCAN reads row s in every bank.
2. For each valid entry of the old epoch, the new index in its own bank is
   computed with the next key. MOVE_OUT looks the line up with its old-epoch key in
   its own bank, so the bank's hit shows that the entry is still the scanned
   line, reads it and invalidates it. If the new index equals s, the
   move only rewrites the epoch. Otherwise MOVE_IN installs the line in the
   same bank at the new index, and whatever it displaces is written back if
   dirty and dropped. A line with a data UE keeps its poison. The engine takes
   a row's old-epoch entries in candidate order (k = 2b + w, lowest first), and
   scans the row again after each move, so each SCAN finds the lowest
   old-epoch entry left.

After row 255 the next key becomes current and single probing resumes.

The engine takes at most one slot in eight (an RTL assertion over any eight
consecutive slots). While it has work, one slot in nine is reserved for it: the
ingress holds ``req_ready`` low rather than accept a request that would take
that slot, so the reserved slot itself delays no accepted request. Saturating
hits then run at four requests per nine slots (4.5 cycles a request, limit 4.6).

The engine's moves are kept from delaying a request that meets no other
request:

* Rule 2. A MOVE_OUT or MOVE_IN writes its row in its bank in B8, so a probe
  that reads that row in that bank waits at the issue stage while it is one of
  the three operations after the move (one to three slots; the hit would return
  after 17 to 23 cycles). A request's set indices leave the cipher only after
  the move has issued, so while the in-flight table holds no request the
  ingress takes no first beat into the three slots after a move: the slot in
  which the move enters the cipher and the two after it. With a request in the
  table those slots are taken, so saturating traffic keeps its rate, and a probe
  so accepted may wait behind the move.
* Same line. A WRITEBACK or FLUSH of a line between its MOVE_OUT and its
  MOVE_IN waits in the request register until the MOVE_IN is decided. A READ
  goes on. Rule 2 puts its first probe after the MOVE_OUT's write, and its
  second probe before the MOVE_IN or after the MOVE_IN's write, so the READ
  hits where the line is, or misses both probes while the line is in the rekey
  line buffer alone. The issue stage marks a READ's second probe that issues
  while its line and domain are the moving line's. A marked READ that missed
  both probes is answered from the line buffer when the buffer holds that line
  (from the MOVE_OUT's decision to the next SCAN that finds a line), with the
  line's data UE as ``rsp_err``, on the egress beats that the READ reserved.
  An RTL assertion checks that both beats are in the buffer by then.

The bench's rekey run (400 lone READ hits, half on lines installed under the
new key, half on resident lines; bench of 5e43cf0, Verilator,
``+period_ns=0.941``): the worst hit takes 17 cycles at each of the Verilator
seeds 1 to 16 and in the project's bench (before: 21 in sign-off's bench run,
23 in the project's bench, up to 45 at seed 5). The line-buffer answer served
one to three READs of each run traced (seeds 1, 3, 6, 12 and the project's
run), their data checked against the model; no other run of the bench reaches
it. A throwaway copy of the errors run (not committed) that reads the poisoned
line while it moves got its first beat with ``rsp_err`` from the line buffer 17
cycles after acceptance. The first-beat hold moves a wait to
before acceptance: over seeds 1 to 8 the lone READ hits took 4.5 cycles on average
from the bench's send to acceptance (3.1 before; at most 13, before 7), and
21.0 cycles from the send to the first beat (19.7 before; at most 30, before
51), measured with a throwaway copy of the bench that prints both cycles (not
committed). Saturating hits while rekeying run at 4.49 to 4.52 cycles a request
at seeds 1 to 16 (limit 4.6).

Duration. The engine issues in its reserved slot and in no other, with traffic
or without: each of its operations takes nine slots in which the issue stage
moves, 18 cycles. A row costs the SCAN that finds no old-epoch entry left (18
cycles). A line that moves costs a SCAN, a MOVE_OUT and a MOVE_IN (54
cycles); a line whose row is the same under both keys a SCAN and a MOVE_OUT
(36 cycles); a line that a MOVE_IN displaces before its own row is scanned
costs nothing. With no traffic, rekeying thus takes 18 x (256 + 3M + 2S)
cycles for M lines moved and S rewritten in place, plus the drain before the
first SCAN (a few cycles): 4,608 cycles (4.3 us) with no resident line, at
most 18 x (256 + 3 x 4,096) = 225,792 cycles (212 us) with every way valid
(derived). Under traffic the engine keeps its slot, so the same count holds,
and each slot in which the issue stage holds an operation adds two cycles:
with L resident lines, rekeying takes at most 18 x (256 + 3L) cycles, plus two
for each held slot, 18 for each replay of an engine operation (a tag error)
and the drain.

Measured with no traffic: the bench of d09396e with one throwaway test added
(not committed: fresh lines written with WRITEBACK, then REKEY with no
request; engine operations counted at the issue stage, the duration while
STATUS[0] is high; Verilator, ``+period_ns=0.941``):

=============  =====  ========  ==========  =======  ======  ===========
Lines written  Moved  In place  Operations  Cycles   Per op  Write-backs
=============  =====  ========  ==========  =======  ======  ===========
0              0      0         256         4,615    18.03   0
150            147    2         701         12,631   18.02   1
1,281          1,177  5         3,797       68,349   18.00   171
2,048          1,768  6         5,572       100,295  18.00   494
=============  =====  ========  ==========  =======  ======  ===========

Lines written but neither moved nor rewritten in place had been displaced
before their own row was scanned; the write-backs are the dirty lines that
MOVE_INs displaced. Under traffic, the bench's rekey test (same build;
saturating READ hits, then READs, WRITEBACKs and FLUSHes of the moving lines)
took 10,291 cycles for 540 operations: 9,720 cycles at 18, 556 cycles in 278
slots held at the issue stage, and a drain of 12 cycles.

Errors
======

* Tag CE: the replay corrects the entry and the bank writes the corrected row
  back. The replay compares the corrected entry, so a stuck bit cannot replay
  for ever.
* Tag UE: the entry is invalidated and counted. STATUS records bank, row and
  way and raises ``ahb_irq``. A dirty line there may be lost. The probing
  request gets ``rsp_err`` only if it hit in no bank.
* A fix lookup reads a row in every bank it probes, but its decision writes
  one bank's row (the action command carries one row): the row its action
  writes (a WRITEBACK or FLUSH hit, a victim, a move), the row of the entry a
  SCAN found, else the row of the lowest bank with an error. Each other bank row
  in which it found an error waits in the decision (one row a bank) for a
  REPAIR, which the issue stage sends before any replay: its fix lookup reads
  that row afresh under rule 2, and its decision writes the row back corrected,
  uncorrectable entries invalidated. A fix lookup that finds an error in a bank
  whose REPAIR of another row is still due replays. CNT_TAG_CE and CNT_TAG_UE
  count where a decision writes a row back, one for each bank row with a
  corrected or an uncorrectable entry, so a row counts once however many
  lookups found it. STATUS takes a tag UE from the fix lookup that finds it,
  not from its REPAIR.
* Data CE is corrected on the beat path and counted. Data UE sets ``rsp_err`` on
  a read and ``mem_wb_poison`` on a write-back. A moved line keeps the UE.
* ``mem_fill_err``: the requester gets the beats with ``rsp_err`` and the line is
  not installed.

Registers
=========

All registers except the AHB interface live in the ``clk`` domain and reset
with ``rst_n`` only. ``doc/interface.rst`` gives the map.

Clocks and resets
=================

``rst_n`` and ``hresetn`` are asserted asynchronously and released through a
two-flop synchroniser in their own domain. Every other flop resets
synchronously. Each bank gets a registered ``rst_n`` from the top, ANDed with the ``rst_n``
pin, so that it falls with the pin's assertion before any clock edge (the bank's
assertions are then off from the first edge of a random start) and rises only
through the register, after the synchroniser; it is low for at least two cycles. After reset each bank writes all 256 T rows invalid, with
correct check bits, before ``req_ready`` can rise. No operation enters the cipher
before then, a fill included: the memory controller is not reset with ``clk``, and a
fill taken right after ``rst_n`` waits for the initialisation. The bank's root clock gate
is open during reset and initialisation.

No port takes a transfer while the logic behind it is in reset. ``req_ready``
and ``mem_fill_ready`` are their registers ANDed with the ``rst_n`` pin, so
both fall with the pin's assertion, before the edge at which their registers
clear. ``ahb_hreadyout`` is high while ``hresetn`` is low, and the AHB port
takes no transfer then. A transfer started in the two ``hclk`` cycles after
``hresetn`` rises, while the port's synchronised reset is still low, is held
with ``ahb_hreadyout`` low and carried out.

Clock gates stand on wide register groups only (32 registers or more at the
top, 8 in the bank), and their enables come from registers, since a gate sees
the clock ahead of its registers by its own tree. The output channels ``rsp``, ``mem_wb``
and ``mem_req`` each have a two-entry output stage presented through a 2:1
multiplexer whose select is a read-pointer register: an entry loads at the write
pointer under a clock gate of its own opened from registers only, and the
channel's ``ready`` reaches only the entries' valid flags, the read pointer and
the valid output register (``rsp_ready`` was the D-input select of 270 registers,
-134.6 ps after the tree, runs/llc_slice_cts.rst, run 8 probe). Beat 0 of a fill lands in the entry that registers chose beforehand, in
four gates of about 64 registers opened by that choice alone: the entry loads at
every edge while it is chosen, and the beat taken is its last load.
``mem_fill_valid`` (a 515 ps input budget) enables no gate, since the gates see
the clock some 240 ps ahead of the registers that anchor the budget and the
ICG's own setup is 68 ps (runs/llc_slice_cts.rst, "Probe"). So that the gates
stay shut in idle, ``mem_fill_ready`` rises only in the cycle after a beat is
offered, and stays high between a fill's beats: a fill that follows a cycle
without an offered beat waits one cycle, and one that follows another's last
beat is taken at once.

The request channel works the same way. ``req_valid`` (a 375 ps input budget)
enables no gate and selects no wide register: the request fields and the
write-back data buffer load at the edges that registers mark as able to take a
beat. So that those stay shut in idle, ``req_ready`` rises for a first beat only
in the even cycle after an odd cycle with ``req_valid`` high (a waiting first
beat, or beat 1 of a WRITEBACK): a request first offered in an even cycle waits
one slot, and requests offered back to back are taken one a slot.

In the bank, the SRAMs' clock pins hang on a branch of their own that leads the
registers' mean arrival by 35 ps at SS (hold at the SRAM inputs), and so do the
FVB's 16 read-select registers (``read_beat0``, ``read_beat1``), which lead it by
about 120 ps: they launch the bank's longest path, through the SEC-DED
correction into the ``rt_data`` registers (B5 and B6 above), while the paths
into them have some 360 ps to spare (runs/llc_bank_route.rst, run 6). The
bank's sign-off lists them as registers clocked apart.

The top's clock tree
--------------------

``clk`` enters at the middle of the spine's north edge. A trunk carries it down
the spine to one tap for each bank row. Each tap feeds its row's two bank clock
pins and a tree for the top's registers and clock gates nearest that tap, so a
path between a bank and the top's registers shares the trunk down to the tap
(a path between rows shares it down to the node where their branches part).
``hclk`` keeps a tree of its own.

The trunk is a balanced binary tree, not a spine with taps along it: every tap
sees the same wire and the same cells. Cells speed up at FF and wires do not:
the trunk gives 0.77 of its SS delay at FF, the bank's insertion 0.54 and a
chain of delay cells 0.51 ("llc_slice: clock tree runs", Run 9). On a
tapped spine, row 3 would see some 55 ps of trunk at SS that row 0 does not (one
row pitch of 136 um at 0.40 ps/um), and delay cells that made that up at SS would
leave the rows some 14 ps apart at FF for each row pitch.

Geometry (bank clock pins at 33.5, 169.6, 305.7 and 441.8 um, 50 um either side
of the spine's centre line at x = 307.9 um):

==========================  ========  =============================================
Edge                        Length    Cell at its start
==========================  ========  =============================================
pin to centre node (237.6)  309 um    INVx13 LVT at the pin, two repeaters, 103 um apart
centre to pair node         136 um    INVx13 LVT (one for each branch)
  (373.7 and 101.6 um)
pair node to tap            68 um     INVx13 LVT (one for each branch)
tap to bank clock pins      2 x 50 um INVx13 LVT at the tap, on the spine's centre
==========================  ========  =============================================

Six inverters from the pin to each tap, 563 um of wire to each bank pin. The
trunk's nets carry a non-default rule of twice the spacing on M5 to M7, at the
default width: the kit's rule deck forbids widths at even multiples of the minimum
and bends, which wider wires make at their vias. LVT INVx13 every 103 to 136 um is the fastest of the cells tried from the
north edge to row 3 on placement estimates (0.40 ps/um at SS, against 0.50 for
RVT INVx13 and 0.53 to 0.63 for RVT BUFx24); the trunk is shared, so its own
FF/SS ratio does not enter the balance.

Delay at SS along the trunk to row 3, late (5% derate), placement estimates
with clock wires at M6's resistance ("llc_slice: clock tree runs", Run 9):

==========================  =======  =======  ========
Stage                       Cell     Wire     Arrival
==========================  =======  =======  ========
``clk`` port (BUFx4 drive)  16.1     --       16.1
pin cell                    15.4     18.7     50.2
repeater 1                  24.1     19.8     94.1
repeater 2                  20.7     27.4     142.1
centre node                 31.7     39.6     213.4
pair node                   23.3     12.4     249.1
tap (input of the tap net)  30.2     27.6     306.9 at the bank pin
==========================  =======  =======  ========

Mean arrivals (midway between early and late), Run 9:

=====================  ========  ========  ========
Point                  SS        TT        FF
=====================  ========  ========  ========
tap net                249.5     208.4     187.1
bank clock pins        274.9 to  233.3 to  212.3 to
                       275.8     234.2     213.1
bank's registers       717.6 to  545.8 to  451.1 to
(pin + insertion)      718.5     546.7     451.9
top's registers, mean  722.1     537.5     434.5
=====================  ========  ========  ========

The banks' insertion (442.7 ps at SS, 312.5 at TT, 238.8 at FF) sets the top's
latency: below each tap the top's registers must wait for the banks, so the top's
mean is the bank pins' arrival plus the banks' insertion, 722.1 ps at SS, 22 ps
over the 700 ps goal. Each tap's registers are balanced against its banks at SS
by a chain of delay cells between the tap net and their tree (three BUFx4 on the
row 1 tap); gated groups and early leaves are then delayed toward the mean. The
banks' registers stand 3.5 to 4.5 ps before the top's mean at SS and 16.6 to
17.4 ps after it at FF, where the goal is 15 ps: the branch from the tap to the
bank pins is wire (25.8 ps at SS and at FF), the top's side below the tap is
cells.

What would bring the top's mean under 700 ps, none of it run: the trunk's wider
wires (the placement estimate takes M6's resistance, and the rule halves it);
a bank insertion cut in the bank's own tree ("llc_slice: clock tree runs", Run 9, "The bank's
insertion").

A reset of ``clk`` alone clears keys, EN, the KEY_CUR lock, counters and all
tags. The slice accepts no request until KEY_CUR has been written and EN set
again. A reset of ``hclk`` alone ends the AHB transfer in progress and leaves
the ``clk`` registers as they are.

DFT
===

Mux-D scan flops (SDFH) replace every flop but the reset synchronisers.
Control flops reset synchronously. The bank's input registers load their
ports every cycle and have no reset. Wide data registers (FVB entries, images,
line and lookup registers) have no reset: each is written before a valid flag
that does reset lets anything read it. Each
bank has four chains of at most 1,000 flops, each on one clock (658, 658, 658
and 657 in the trial placement). The top's ports carry 24 chains of its
own (bits 32-55) for its 18,201 flops (synthesis of placement run 13), at most
1,000 a chain, with room for some 5,000 more; sixteen (bits 32-47) served the
14,603 flops before the write-back buffer and the row stage;
the hclk flops of the AHB block take a chain of their own. Chains are stitched
by location after global placement and ordered again by clock leaf after the
clock tree, latest leaf first, so that a flop's scan input comes from a flop
clocked no earlier than itself. Clock gates pass the clock when ``scan_en`` or ``test_mode`` is
high. SRAM chip enables are held off while ``scan_en`` is high.

``scan_en`` and ``test_mode`` each drive a buffer tree built by location at
placement, so that every pin stays under the 320 ps slew limit at SS with the
case analysis of func removed: leaves of at most 24 loads within 40 um
(BUFx4f), nodes of at most 8 leaves or nodes within 60 um, else two halves
(BUFx12f), and from the port to the root a repeater every 80 um, along the
middle channel and down the spine.

Floorplan
=========

llc_bank
--------

The bank is hardened once and placed eight times. Its die is 251.1 x 125.82
um and its core 250.02 x 124.764 um (the outline fixed at RTL freeze, below).
The core height puts the macros' M4 pins
on M4 tracks once they are placed MX. The ten macros stand in one row flush with the north
edge of the core, each 16.72 x 84 um, with an 8 um pin-access gap to the west
of each. From west to east: T, C, then D(0,q) and D(1,q) side by side for q = 0
to 3. Every macro is placed MX: its pins stay on its west edge, facing the
spine, and the address, write-enable, chip-enable and clock pins come to the
south end of the macro, next to the logic band. (In R0 those pins sit 78 to 84
um above the macro's south edge, and the address bus climbed every gap.)

A macro's 267 signal pins leave on M4 and turn south on M3 or M5 inside its
gap. An 8 um gap holds about 290 usable vertical tracks on M3 and M5
together, against 145 for a 4 um gap, which could not carry the pins (DR-10).

The logic band is the south 38.6 um of the core (143 rows). The input
registers and control sit at its west end, the tag compare beside T, and the
FVB and correction logic under the data macros. Placement blockages cover the
pin-access gaps above the band.

Every signal pin is on the west edge, in the band's height, on M2 and M4
alternately, buses in bit order: 780 pins over 40 um. The clock pin is near the
band's middle. One LEF (SYMMETRY X Y) serves the east column in R0 and the west
column in MY.

Utilization is (standard cells with taps + macros) / core area, the figure that
signoff reports as utilisation_pct. At RTL freeze the placed bank held 2,164 um2
of standard cells and taps and 14,045 um2 of macros, 51.1% of the trial core of
250.02 x 126.924 um (``make bank-check``). The outline for 52% keeps the width,
which the macro row sets, and takes 2.16 um off the height: eight rows and 45
M4 tracks, so the macros' pins stay on tracks and the bank stays on the slice's
2.16 um grid. The core is then 31,193 um2 and utilization 52.0% at placement.
The buffers that later took the SRAM inputs shared by two SRAMs (one at the foot
of each gap, 1,016 of them) bring it to 52.4%, within the 2% tolerance.

llc_slice
---------

The slice's die is 615.8 x 546.54 um. Two columns of four banks face a
vertical spine of 100.0 um (the first estimate, 50 um, overflowed global route
by 66,093 gcells on the spine's vertical layers: runs/llc_slice_cts.rst). Bank b sits in row b/2 (row 0 north) and column
b%2; the west column is placed MY and the east column R0, so every bank's pins
face the spine. Banks sit on the 2.16 um row and track grid, so the channels
between bank rows are 10.26 um: the next grid step, 12.42 um, would break the
12 um limit.

================  ============================================================
Dimension         Derivation
================  ============================================================
Width             6.804 (west edge) + 2 x 251.1 (banks) + 100.0 (spine) + 6.8
                  (east edge) = 615.8 um
Height            4 x 125.82 (banks) + 3 x 10.26 (channels) + 6.48 + 6.0
                  (edges) = 546.54 um
================  ============================================================

The spine head (north) holds the ingress, cipher, issue and decision logic,
egress queue, AHB slave and rekeying engine. The spine foot (south) holds the
memory port and the write-back queue. The return network's midpoint register
sits between rows 1 and 2.

Pins
~~~~

``req_*``, ``rsp_*``, ``ahb_*``, ``hclk``, ``rst_n``, ``hresetn`` and the hclk
chain's scan ports stand over the spine's own north edge, ``mem_*`` over its
south edge, on the vertical layers M5 and M7. Over the north banks, up to 80 um
out, the ports reached the spine through some 150 ps of wire. ``clk`` stands on
M7 at the middle of the spine's north edge, where the clock trunk starts down
the spine. A pin takes every second track that is clear of the supply straps:
the end-of-line keep-out of M5 and M7 reaches 24.25 and 32.25 nm sideways,
past the 24 and 32 nm to the next track, so two pin ends on neighbouring tracks
break it, and two access vias there stand 24 nm apart against the 34 nm cut
spacing of V4 and V5. A track is clear of a strap by the layer's spacing to a
wide wire (72 nm) and half the pin's width. The counts are the floorplan's
(``flow/llc_slice/pins.tcl``, FLW-0341):

============================  ==============================  ==========================
Item                          Value                           Source
============================  ==============================  ==========================
Spine width                   100.0 um (x 257.904 to 357.912  bank columns
                              um)
Pitch, M5 / M7                0.048 / 0.064 um                platform tracks
Tracks over the spine         2,083 (M5), 1,562 (M7)          width / pitch
Supply straps in the spine    M5: 38 of 0.12 um; M7: 0.544    power grid, a pair every
                              um, two                         5.4 um
Pin slots over the spine      961 (M5) + 592 (M7) = 1,553;    floorplan, FLW-0341
                              north 1,552 after clk
Ports, north                  678: req 317, rsp 272, ahb 83,  netlist
                              clk, hclk, rst_n, hresetn,
                              scan_in[47], scan_out[47]
Ports, south                  656 (mem)                       netlist
Ports over the banks          0 north, 0 south                floorplan, FLW-0341
============================  ==============================  ==========================

Every north and south port fits over the spine: 44% of the north slots and 42%
of the south. None goes over the banks (the script would put any left over on
M7 over the banks, nearest first, and say how many). Ports take slots in the
order of the x of their cells after the first global placement, at the least
total displacement.

Scan ports are on the west and east edges on M6, each bank's chains beside its
own row, since shift at 10 ns allows the long wires. ``scan_en`` and
``test_mode`` are on the west edge in the middle channel between bank rows,
where the repeaters of their trees stand along the wire (over a bank none can).

Layers: the bank routes signals and supply on M1 to M5. The top routes signals
on M1 to M7 and carries supply on M8 and M9, with M6 and M7 straps down to the
banks' M5 supply straps.

Power grid
==========

In the bank, M1 and M2 rails run along the rows of the logic band, and four
pairs of M5 straps cross each macro (none in the gaps), joined to the macros'
M4 supply pins by V4. The M5 straps are the bank's supply pins.

The slice has rails in the spine and channel rows, straps up to M7, and a
mesh on M8 and M9. IR feed points are on M9, one per rail every 50 um (the
chip's bump grid above the slice). The 3% static drop per rail is shared out
between the levels, since their drops add: the slice takes at most 2.5% at the
banks' pins and each bank at most 0.5% inside.

Budgets
=======

The slice's port budgets are the requirements' (375 ps for ``req_*``, 425 for
``rsp_*``, 515 for ``mem_*``, 1.25 ns for ``ahb_*``), counted from the mean
clock arrival at the port registers. The scan ports carry no data in func
(scan_en is low and nothing samples scan_out); they get 100 ps outside there,
for the SoC's test wrapper registers at the slice's edge, and 3 ns in shift.

The bank's budgets follow from the spine. Its inputs come from the issue
register at the head, about 500 um away for row 3, so the path outside the
bank is given 60% of the period (565 ps) and the bank keeps 376 ps, enough for
an input buffer into its input register. Its outputs go to the midpoint
register (rows 2 and 3) or the head register (rows 0 and 1), so the path
outside is given 50% (470 ps). The shortest path outside is 100 ps both ways:
the slice meets hold at the bank's pins on the spine, where there is room for
delay cells, and the bank's views carry the hold each pin needs; flat timing
judges the two together. With 0 ps, hold repair at FF strung up to six buffers on
an input (about 300 ps at SS) and broke its setup; with 30 ps it put some 800
buffers on port paths beside the west pins, and global route overflowed there
(``runs/llc_bank_cts.rst``). All figures are in the bank's SDC and sign-off
configuration.
