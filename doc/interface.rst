=================================
llc_slice and llc_bank interfaces
=================================

This document gives every port of ``llc_slice`` and ``llc_bank``, the
handshakes, the contracts with the requester and the memory controller, and the
outcome wherever two requests can meet on one line or one resource. It is the
reference for the testbench. Timing terms (slot, B0 to B8, L and W cycles) are
defined in ``doc/plan.rst``.

llc_slice ports
===============

All ``req_*``, ``rsp_*`` and ``mem_*`` ports are on ``clk``. ``ahb_*`` ports are on
``hclk``. Every valid/ready channel transfers a beat on a rising edge where
both are high. A valid, once high, stays high with its payload unchanged until
the beat is taken, unless ``rst_n`` cuts the transfer (Clocks, resets and test).

Clocks, resets and test
-----------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
clk               in   1      core clock, 941 ps
rst_n             in   1      core reset, active low, asynchronous assertion
hclk              in   1      AHB-Lite clock, 2.5 ns, asynchronous to clk
hresetn           in   1      AHB-Lite reset, active low, asynchronous assertion
scan_en           in   1      scan shift enable
test_mode         in   1      test mode, opens every clock gate
scan_in           in   56     chains 0-31 bank b chain c at 4b+c; 32-55 top
scan_out          out  56     chain outputs, same order
================  ===  =====  ==================================================

A reset of ``clk`` alone cuts the transfers in progress. ``req_ready`` and
``mem_fill_ready`` are low from the moment ``rst_n`` falls, before any ``clk``
edge, so no request or fill beat is taken at an edge while ``rst_n`` is low. A
beat offered on ``rsp``, ``mem_req`` or ``mem_wb`` before ``rst_n`` falls may
still be taken at the first edge after it, and the rest of that response or
write-back is not sent. The requester and the memory controller drop a
response, write-back or fill that ``rst_n`` cut, and do not finish it.

``hclk`` may stop between transfers; ``ahb_irq`` then keeps its level until
``hclk`` runs again.

Request channel (north)
-----------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
req_valid         in   1      beat valid
req_ready         out  1      beat taken when both are high
req_op            in   2      0 READ, 1 WRITEBACK, 2 FLUSH, 3 reserved (error)
req_addr          in   40     physical byte address; bits 5:0 are ignored
req_dom           in   4      security domain
req_id            in   12     requester ID, unique among outstanding requests
req_data          in   256    WRITEBACK data, beat 0 bytes 0-31, beat 1 32-63
req_last          in   1      last beat of the request
================  ===  =====  ==================================================

READ, FLUSH and op 3 are one beat with ``req_last`` high. WRITEBACK is two beats,
``req_last`` low then high, with ``req_op``, ``req_addr``, ``req_dom`` and ``req_id``
equal on both. A request is accepted when its first beat is taken. The slice
takes a first beat only in the even cycles of its slot counter, so ``req_ready``
may be high only every other cycle while requests stream. ``req_ready`` rises
for a first beat only in the even cycle after an odd cycle in which
``req_valid`` was high (a first beat waiting, or beat 1 of a WRITEBACK): a
request first offered in an odd cycle is taken in the next cycle at the
earliest, one first offered in an even cycle two cycles later, and a request
offered right after the last beat of another is taken in the next even cycle.
An idle slice (no request, fill or rekeying in progress) with EN set takes a
first beat at the earliest of these cycles. Beat 1 of a WRITEBACK is taken in
the cycle it is offered: ``req_ready`` stays high from the edge that takes beat
0 until beat 1 is taken.

Response channel (north)
------------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
rsp_valid         out  1      beat valid
rsp_ready         in   1      beat taken when both are high
rsp_id            out  12     the request's ``req_id``
rsp_data          out  256    READ data, beat 0 then beat 1; zero otherwise
rsp_last          out  1      last beat of the response
rsp_err           out  1      error (see Errors); same on both beats of a READ
================  ===  =====  ==================================================

A READ returns two beats in order. WRITEBACK, FLUSH and op 3 return one beat.
Responses to different requests come back in any order. The two beats of a READ
are never separated by another response's beat.

Memory port (south)
-------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
mem_req_valid     out  1      miss valid
mem_req_ready     in   1      miss taken
mem_req_addr      out  34     line address
mem_req_dom       out  4      domain of the miss
mem_req_id        out  12     requester ID, echoed with the fill
mem_wb_valid      out  1      write-back beat valid
mem_wb_ready      in   1      write-back beat taken
mem_wb_addr       out  34     line address, same on both beats
mem_wb_data       out  256    beat 0 bytes 0-31, beat 1 bytes 32-63
mem_wb_last       out  1      beat 1
mem_wb_poison     out  1      the line holds an uncorrectable error
mem_fill_valid    in   1      fill beat valid
mem_fill_ready    out  1      fill beat taken; high only in the cycle after
                              a beat was offered, or between a fill's beats
mem_fill_id       in   12     ID of the miss
mem_fill_addr     in   34     line address of the miss
mem_fill_dom      in   4      domain of the miss
mem_fill_data     in   256    beat 0 then beat 1
mem_fill_last     in   1      beat 1
mem_fill_err      in   1      the controller could not read the line
================  ===  =====  ==================================================

AHB-Lite slave (north)
----------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
ahb_hsel          in   1      slave select
ahb_haddr         in   8      byte address within the slave
ahb_htrans        in   2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite        in   1      write
ahb_hsize         in   3      must be 2 (32 bits), else ERROR
ahb_hwdata        in   32     write data
ahb_hready        in   1      bus ready
ahb_hrdata        out  32     read data
ahb_hreadyout     out  1      transfer done
ahb_hresp         out  1      ERROR when high (two-cycle response)
ahb_irq           out  1      level, high while the sticky tag-UE flag is set
================  ===  =====  ==================================================

Contracts
=========

Requester (mesh stop side):

* ``req_id`` is unique among the requester's outstanding requests. A response
  may come back in any order, so the ID is the only way to match it.
* A line is cached per (LA, domain). Before a request of another domain touches
  a line, the domain that used it last flushes it and waits for the FLUSH
  acknowledgement. The slice compares tags with the domain, so a request of the
  other domain would otherwise miss and see memory.
* Every response is eventually taken (``rsp_ready``).

Memory controller:

* It takes every write-back beat eventually, whatever the state of misses and
  fills.
* It serves one line's write-back and miss in the order it accepted them, so a
  miss accepted after a write-back of its line returns the written data.
* It may hold ``mem_req_ready`` low while it cannot take misses; it returns one
  fill for every miss, in any order, with the miss's ID, line address and
  domain.
* It holds a fill beat and ``mem_fill_valid`` until the beat is taken. The
  slice raises ``mem_fill_ready`` only in the cycle after a beat was offered
  (when one of its four fill entries is free), and keeps it high between the two
  beats of a fill: a fill offered after a cycle without an offered beat waits
  one cycle, and a fill offered right after another's last beat is taken at
  once. The bench's controller model fails on ``mem_fill_ready`` high in any
  other cycle.

Where requests meet
===================

Two operations on one line are ordered by acceptance: the later one waits at
the issue stage until the earlier one has retired (rule 1 of the slot
scheduling rules in ``doc/plan.rst``). The cases below follow from that and
from the other rules.

================================  ==============================================
Case                              Outcome
================================  ==============================================
Two requests, same line           Executed in acceptance order. A READ returns
                                  the data of the last WRITEBACK accepted before
                                  it.
READ miss, then WRITEBACK of the  The WRITEBACK waits until the fill has been
same line                         processed; the fill installs the line, then
                                  the WRITEBACK hits.
Request meets a victim or a       The request waits until ``mem_wb`` has taken
flushed dirty line in flight      the line's second beat.
FLUSH of a dirty line             Acknowledged after ``mem_wb`` has taken both
                                  beats of its write-back. A FLUSH that finds a
                                  clean line or nothing is acknowledged at its
                                  decision.
Fill against a WRITEBACK of its   Cannot happen: the READ miss holds the line
line                              in the in-flight table until its fill.
Fill with no matching READ miss   Answers its requester with the fill data and
(for example after ``rst_n``)     installs nothing. After ``rst_n`` its lookup
                                  waits until the tag initialisation is done.
Fill with ``mem_fill_err``        Answers with ``rsp_err`` on both beats;
                                  nothing is installed.
Two lines of one set and bank     Ordered by rule 2: a lookup never issues
                                  within three slots of a modifying operation
                                  on the same set.
Request against a rekey move      A WRITEBACK or FLUSH waits while its line is
                                  between MOVE_OUT and MOVE_IN; a READ then is
                                  answered from the rekey line buffer.
                                  Otherwise the request hits the old or the
                                  new index.
Same ``req_id`` outstanding       Not allowed by the requester contract.
KEY_CUR write while lines are     Refused with ERROR once EN has been set since
cached                            ``rst_n``.
REKEY while rekeying              Refused with ERROR.
Two requests, different lines,    Order free: each completes with its own
different sets                    data; responses may pass each other.
================================  ==============================================

Errors seen by a request
------------------------

* A READ whose probed rows held a tag UE and that hit in no bank gets two beats
  of zero with ``rsp_err`` and does not go to memory. A WRITEBACK in that case
  gets ``rsp_err`` and is not written; a FLUSH gets ``rsp_err``.
* A READ of a line with a data UE gets ``rsp_err`` on both beats; a write-back of
  it carries ``mem_wb_poison``.
* A FLUSH that hits is answered without ``rsp_err`` whatever the line's data;
  the write-back of a dirty line with a data UE carries ``mem_wb_poison``.

llc_bank ports
==============

Every bank port is on ``clk``. Inputs are registered inside the bank at its west
edge (spine stage 2). Outputs come straight from registers.

Control and test
----------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
clk               in   1      core clock
rst_n             in   1      synchronous reset, active low, at least 2 cycles
cmd_en            in   1      opens the root clock gate in the next cycle
scan_en           in   1      scan shift enable
test_mode         in   1      test mode
scan_in           in   4      scan chain inputs
scan_out          out  4      scan chain outputs
init_done         out  1      high once the T rows are initialised after reset
================  ===  =====  ==================================================

The top raises ``cmd_en`` one cycle before any command or line beat and holds it
while the bank has work (B0 to B8 of every operation). The root gate is open
from the cycle after ``rst_n`` falls until ``init_done``, and in the cycle after
``cmd_en`` is high. Every input loads a plain register at the bank's edge each
cycle.

Lookup command (cycle B0)
-------------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
cmd_lk_valid      in   1      lookup command
cmd_lk_set        in   8      row of this bank
cmd_lk_key        in   39     ``{epoch, dom[3:0], la[33:0]}`` probe key
cmd_lk_cmp        in   1      compare for a hit (0 for SCAN)
cmd_lk_rdhit      in   1      read the line of a hit way (READ, FLUSH)
cmd_lk_rdcand     in   1      read the line of way ``cmd_lk_cway`` in any case
cmd_lk_cway       in   1      way of the candidate or the moved line
cmd_lk_rdc        in   1      read the C row into image ``cmd_lk_img``
cmd_lk_img        in   2      image entry (slot number modulo 4)
cmd_lk_fix        in   1      replay: compare and report corrected entries
================  ===  =====  ==================================================

``cmd_lk_rdhit`` and ``cmd_lk_rdcand`` are never both high. With ``cmd_lk_fix``
every output of the operation comes two cycles later than listed.

Lookup result (cycle B3)
------------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
lk_valid          out  1      result of the lookup command of B0
lk_hit            out  1      valid entry with a 39-bit key match (if compared)
lk_way            out  1      way of the hit
lk_ent0           out  41     entry of way 0 (raw; corrected with fix)
lk_ent1           out  41     entry of way 1
lk_err            out  2      non-zero syndrome, per way
lk_ue             out  2      uncorrectable, per way
================  ===  =====  ==================================================

Action command (cycle B6 of its operation)
------------------------------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
cmd_act_valid     in   1      action command, writes land two cycles later
cmd_act_set       in   8      row
cmd_act_twr       in   1      write the T row ``{ent1, ent0}`` with check bits
cmd_act_ent0      in   41     entry of way 0
cmd_act_ent1      in   41     entry of way 1
cmd_act_dwr       in   1      write the incoming line into way ``cmd_act_way``
cmd_act_way       in   1      way of the line write
cmd_act_img       in   2      C image that supplies the other way's check bits
cmd_act_inj       in   2      flip 0, 1 or 2 bits of the written codeword
cmd_act_injd      in   1      0: in way ``cmd_act_way``'s tag; 1: in data word 0
================  ===  =====  ==================================================

Line data in (cycles B6, B7)
----------------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
wd_valid          in   1      line beat for this bank
wd_last           in   1      beat 1
wd_data           in   256    beat 0 bytes 0-31, beat 1 bytes 32-63
wd_poison         in   1      write the line so that every word reads as a UE;
                                  the same on both beats
================  ===  =====  ==================================================

Return data out (cycles B6, B7)
-------------------------------

The top registers these outputs, and the ECC events below, in a row stage beside
each bank row before any logic across the spine, which adds one cycle to
every returned line (doc/plan.rst, cycle table of a hit).

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
rt_valid          out  1      line beat
rt_last           out  1      beat 1
rt_data           out  256    corrected data
rt_ue             out  1      a word of this beat is uncorrectable
================  ===  =====  ==================================================

ECC events (one-cycle pulses)
-----------------------------

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
ev_tag_ce         out  1      a fix lookup corrected a tag entry
ev_tag_ue         out  1      a fix lookup found an uncorrectable tag entry
ev_data_ce        out  1      a beat had a corrected word (one cycle after it)
ev_data_ue        out  1      a beat had an uncorrectable word (one cycle after)
================  ===  =====  ==================================================

The top counts the data events. It counts tag errors where its decision writes
a corrected row back, so that a row counts once whatever number of fix lookups
find it; it does not count ``ev_tag_ce`` and ``ev_tag_ue``.

Register map
============

Every register is 32 bits wide and lives in the ``clk`` domain. Each AHB
transfer to the slice is carried into the ``clk`` domain by a request and
acknowledge handshake (two-flop synchronisers both ways), and ``ahb_hreadyout``
stays low until the acknowledge returns. A transfer with ``ahb_hsize`` other
than 2, or to an unmapped address, gets an ERROR response.

======  ===========  ====  ====================================================
Offset  Name         Type  Fields
======  ===========  ====  ====================================================
0x00    ID           RO    32'h4C4C4301
0x04    CTRL         RW    [0] EN; [1] REKEY, write 1 to start, reads 0
0x08    STATUS       RO    [0] rekey busy; [1] current epoch (0 after
                           ``rst_n``; flips when rekeying ends); [2] init
                           done; [3] tag UE flag (write 1 to clear); [6:4]
                           bank; [14:7] row; [15] way of the first tag UE;
                           of the lowest bank, then way 0, when one lookup
                           finds several
0x10    KEY_CUR0     WO    w0[31:0] of the current key (reads 0)
0x14    KEY_CUR1     WO    w0[63:32]
0x18    KEY_CUR2     WO    k0[31:0]
0x1C    KEY_CUR3     WO    k0[63:32]
0x20    KEY_NEXT0    WO    w0[31:0] of the next key (reads 0)
0x24    KEY_NEXT1    WO    w0[63:32]
0x28    KEY_NEXT2    WO    k0[31:0]
0x2C    KEY_NEXT3    WO    k0[63:32]
0x30    CNT_TAG_CE   RW    [15:0] saturating count; any write clears; one
                           count for each bank row in which a fix lookup
                           found a corrected entry, once, when the row is
                           written back (the plan, Errors)
0x34    CNT_TAG_UE   RW    [15:0]; one count for each bank row in which a
                           fix lookup found an uncorrectable entry, once,
                           when the row is written back
0x38    CNT_DATA_CE  RW    [15:0]; one count for each beat that a bank sends
                           out (READ or FLUSH hit, victim candidate, move)
                           with a corrected word
0x3C    CNT_DATA_UE  RW    [15:0]; one count for each beat that a bank sends
                           out (READ or FLUSH hit, victim candidate, move)
                           with an uncorrectable word
0x40    ERR_INJ      RW    [1:0] bits to flip in the next write (0, 1 or 2);
                           [4] 0 tag write, 1 data write; clears once applied
0x44    LFSR_SEED    RW    replacement LFSR; a zero write is ignored
======  ===========  ====  ====================================================

Bits that the map does not list read 0 and ignore writes.

Writes to ID, a value of 3 in ERR_INJ[1:0], and unaligned or unmapped
addresses get ERROR. KEY registers read 0. KEY_NEXT0..3 reset to 0 with
``rst_n`` and keep their value after rekeying. STATUS writes act only on bit 3.
LFSR_SEED reads the last seed written (reset value 32'h1). A counter clear
loses events of the same cycle. Key writes and the STATUS clear take effect
one ``clk`` cycle after the access completes. A transfer cut by ``hresetn``
takes effect only if its request had already reached the ``clk`` side. Every transfer, an ERROR too, waits for the
``clk`` side, so no transfer completes while ``clk`` is in reset. A transfer
may start in the first ``hclk`` cycle after ``hresetn`` rises: one started in
the two cycles in which the slave's synchronised reset is still low waits with
``ahb_hreadyout`` low and is then carried out, and an IDLE in them gets a
zero-wait OKAY.

Write rules, answered with ERROR and no effect when broken:

* KEY_CUR0..3 are accepted only after the tag initialisation that follows
  ``rst_n`` and before the first write of CTRL.EN = 1 since that reset.
* CTRL.EN = 1 is accepted only once all four KEY_CUR words have been written
  since ``rst_n``. EN = 0 stops the ingress after the request in progress.
* CTRL.REKEY is accepted only with EN = 1 already set, EN written as 1 in the
  same write, and no rekeying in progress.
* KEY_NEXT0..3 are refused while rekeying.

The working keys, EN and the KEY_CUR lock reset with ``rst_n`` only, so after
a reset of ``clk`` alone the slice takes no request until software has loaded a
key and set EN again.
