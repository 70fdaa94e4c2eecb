=============
Design review
=============

The plan was reviewed before any RTL by readers who had only the requirements
and the plan, and who worked concrete cases through it. A second set of cases
came later from a reading of the plan against the requirements. Each finding
that held is listed here with the decision taken and the test or run that
covers it. The state column says what the latest run showed (the slice bench
and unit tests at the commit named in the README; placement runs in
``runs/``); "open" means the covering test does not pass yet or has not been
run.

Severity: high (data loss, deadlock or a missed target), medium (a wrong
report or a rare stall), low (a margin or an estimate).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20 8

   * - Item
     - Failing case
     - Severity
     - Decision
     - Test or run
     - State
   * - DR-1
     - An allocation's late T write carries a row read three slots earlier and
       loses a dirty bit that a hit set in between; the same race lets a D
       write pass an earlier D read.
     - high
     - No lookup issues within three slots of a modifying operation with the
       same set in any bank, so every T write is taken from a row that nobody
       changed since. D reads are in B3 and D writes in B8, in issue order.
     - bench ``test=hazards`` (two lines of one set and bank)
     - pass (bench)
   * - DR-2
     - The controller holds misses until fills drain while a fill waits for an
       FVB entry held by a dirty victim: nothing moves.
     - high
     - Three memory channels; victims go to a write-back queue whose space is
       reserved at issue; the return network never stalls; a fill never waits
       on another channel. Its first beat after a cycle without one waits one
       cycle for ``mem_fill_ready``, which wakes the fill buffer (its clock
       gates take their enables from registers).
     - bench ``test=memory``; the controller model's check of
       ``mem_fill_ready`` in every run
     - pass (bench)
   * - DR-3
     - WRITEBACK Y meets Y's departing victim and is acknowledged while DRAM
       gets the old data.
     - high
     - Victims stay in the in-flight table until ``mem_wb`` takes their second
       beat; operations on the line wait.
     - bench ``test=hazards`` (evict dirty Y, then WRITEBACK Y and READ Y)
     - pass (bench)
   * - DR-4
     - FVB entries held until a credit returns give one line per 4.5 to 6.5
       cycles at depth 2.
     - high
     - Entry lifetimes are fixed by the pipeline (outgoing B5-B6, incoming
       B7-B8), so two entries hold one line a slot in each direction.
     - bench figures ``line_interval`` and ``wb_line_interval``; project test
       at ``FVB_DEPTH`` 2 and 3
     - partly: reads 2.0; write-backs 14.0
   * - DR-5
     - Two outstanding requests with one ID could be matched to the wrong data.
     - medium
     - ``req_id`` is unique among outstanding requests (the requester's
       contract in ``doc/interface.rst``); responses are unordered.
     - bench requester asserts the contract; ``test=hazards``
     - pass (bench)
   * - DR-6
     - A bank behind a closed root clock gate never sees its reset.
     - high
     - The gate's enable register resets to 1 and stays 1 until the tag
       initialisation ends; the bank reset lasts at least two cycles.
     - bench ``test=reset``; four-state Icarus run (``tests/fourstate``: rst_n
       in mid-traffic, and on an idle slice with every root gate closed)
     - pass (bench); pass (Icarus, no control output unknown after reset)
   * - DR-7
     - A stuck tag bit replays a request for ever.
     - high
     - One replay, which compares the corrected entry and writes the corrected
       row back.
     - bench ``test=stuck``
     - pass (bench)
   * - DR-8
     - EN = 0, a new KEY_CUR, EN = 1 makes cached lines unreachable and lets a
       stale dirty copy overwrite newer data.
     - high
     - KEY_CUR only between the tag initialisation and the first EN = 1;
       later keys only by REKEY.
     - bench ``test=ahb``
     - pass (bench)
   * - DR-9
     - A tag UE drops a dirty line silently and fails an unrelated request.
     - medium
     - Sticky STATUS flag with bank, row and way, ``ahb_irq``; ``rsp_err`` only
       for a request that hit in no bank.
     - bench ``test=errors``
     - pass (bench)
   * - DR-10
     - A 4 um pin-access gap has 145 tracks for 267 pins.
     - high
     - 8 um gaps, M5 straps only over the macros, bank about 250 x 127 um.
     - bank global route, congestion map in ``runs/``
     - open: from run 3 (runs/llc_bank_route.rst) each SRAM input that two
       SRAMs share has a buffer at the foot of its gap, since a wire joining
       the two pins crossed the SRAM between them; in run 4 no gcell in the
       gaps is over and the detailed route is clean, but 16 gcells of the band
       stay one track over after repair
   * - DR-11
     - A read miss takes its lookup slot and its fill's slot.
     - low
     - Kept: the controller tracks misses, so a fill must look up all banks.
       Hits and write-backs run at one per two cycles.
     - bench figure ``miss_interval``
     - reported: 4.25 with four fill entries and a 20-entry in-flight table
       (8.0 with two and 16)
   * - DR-12
     - Rekeying latency had no spare cycle with a four-stage cipher.
     - high
     - Four stages; a hit returns after 15 cycles; while rekeying the second
       probe adds two (17 of 17); accepted requests never wait for a rekey
       slot; a request that meets no other request is not accepted into the
       three slots after a move, and a READ of a moving line is answered from
       the rekey line buffer (the plan, Rekeying).
     - bench ``hit_latency``, ``hit_latency_rekey``; placed cipher timing
     - pass (bench of 5e43cf0): ``hit_latency_rekey`` 17 at Verilator seeds
       1 to 16 and in the project's bench; placed cipher timing not rerun
   * - DR-13
     - Checked, not a fault: output budgets against the clock latency down the
       spine.
     - low
     - Budgets count from the mean clock arrival at the port registers.
     - signoff timing at both corners; flat timing (``scripts/flat_sta.tcl``)
     - open: the bank's port registers lie within sign-off's window of the
       mean (clocks check passes, run 4); flat timing of both levels misses
       setup into the banks by 76.9 ps and holds out of them to -16.1 ps at SS
       (``runs/llc_slice_flat.rst``)
   * - DR-L1
     - A rekey move of a line with a data UE.
     - low
     - The moved line keeps its poison (``wd_poison``).
     - bench ``test=errors``
     - pass (bench)
   * - DR-L2
     - One line written by two domains.
     - low
     - A line is cached per (LA, dom); software flushes before another domain
       writes it (``doc/interface.rst``).
     - bench requester contract
     - pass (requester)
   * - DR-L3
     - SRAM inputs need about 58 ps of hold at FF, about 1,400 inputs a bank.
     - medium
     - The SRAMs hang on a clock branch of their own that leads the registers'
       mean by 32 ps at SS, so their inputs' hold holds without buffers.
     - bank hold repair after the clock tree (``runs/llc_bank_cts.rst``)
     - pass at the SRAM inputs: the lead is set again on global-route
       parasitics, taking the tree's delay buffers out (43.6 ps, target 35),
       and hold repair there has 10 ps more margin; in run 4 no SRAM input
       misses hold (sign-off slack; the bank's 9 hold misses are scan shift
       inside the FVB)
   * - DR-L4
     - SLVT leaks about 43 times RVT at SS 100 C.
     - medium
     - SLVT only where nothing else closes.
     - SLVT share and idle-ratio scripts
     - pass: 2.4% of the top's placed cells (cipher paths), 0.8% of both
       levels; idle 14.6% of sustained after both clock trees (estimate)
   * - DR-L5
     - The bank clock pin beside the tag macro is far from the logic.
     - low
     - The clock pin sits in the logic band's height.
     - floorplan check script
     - pass (floorplan check)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20 8

   * - Item
     - Failing case
     - Severity
     - Decision
     - Test or run
     - State
   * - SR-1
     - READ X misses; WRITEBACK X allocates D1, which is evicted and written
       back; the old fill D0 then installs clean and later reads return D0.
     - high
     - A READ miss stays in the in-flight table until its fill has been
       processed, so no WRITEBACK or FLUSH of the line can pass it; a fill
       installs only against a matching READ-miss entry.
     - bench ``test=hazards`` (late fill after a write-back)
     - pass (bench)
   * - SR-2
     - WRITEBACK C picks A's way three slots after WRITEBACK A hit it; A's data
       is then written over C as a hit.
     - high
     - Set rule: no lookup within three slots of a modifying operation on the
       same set in any bank, so no hit or move acts on a row that changed
       after its lookup. MOVE_OUT re-reads its row.
     - bench ``test=hazards`` (two lines of one set and bank)
     - pass (bench)
   * - SR-3
     - FLUSH X in domain 1 is acknowledged while its write-back still waits;
       domain 2 then reads the old data from memory.
     - high
     - A FLUSH that wrote back a dirty line is acknowledged after ``mem_wb``
       took both beats; the in-flight table compares LA without the domain.
     - bench ``test=hazards`` (flush, then another domain reads)
     - pass (bench)
   * - SR-4
     - After a reset of ``clk`` alone the slice runs on the known reset key.
     - high
     - EN and the KEY_CUR lock are in the ``clk`` domain and reset with
       ``rst_n``; EN = 1 needs all four KEY_CUR words written since reset.
     - bench ``test=reset``
     - pass (bench)
   * - SR-5
     - Under steady requests the rekeying engine never gets a slot, yet every
       stated check passes.
     - high
     - One slot in nine is reserved for the engine while it has work; the
       ingress holds ``req_ready`` low rather than let a request take it.
     - bench ``test=rekey`` (rekey must finish under saturating hits)
     - pass (bench)
   * - SR-6
     - A victim read late and a READ hit of another bank drive the return
       network in the same cycles.
     - high
     - The victim candidate is read in the allocating operation's own lookup
       (B3) and uses that operation's own return slot; there is no separate
       victim read.
     - RTL assertion (one driver a cycle); bench ``test=memory``
     - pass (bench, assertion)

Review of the top's revision
============================

The revision of the top (the ready channels' two-entry output stages, the return
network's row stage, the write-back data buffer and the request capture) was
reviewed by a reader who had only the requirements, the plan, the interfaces
document and the change, working concrete cases for about ten minutes: ready
toggling and held low on each output channel, reset in the middle of traffic,
six write-back lines in flight with the buffer wrapping, a WRITEBACK replayed
behind later requests, a WRITEBACK and a READ to one line in either order,
rekeying while lines move, a poisoned beat 1, ECC events in consecutive cycles,
and the row stage's gates across a slot that expects no line. No case lost,
duplicated or reordered data, broke a contract of the interfaces document or
stalled. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20 8

   * - Item
     - Failing case
     - Severity
     - Decision
     - Test or run
     - State
   * - RV-1
     - The revision adds about 4,300 flops; against the ceiling of 51,000
       cells that the egress comment still cited, the top would be over.
     - low
     - The specification's ceiling for the top is 120,000 cells. Synthesis of
       the revised RTL gives 63,507 cells and 18,201 flops
       (runs/llc_slice_place.rst, run 13).
     - ``make slice-synth``; sign-off's early check of the placed top
     - pass (synthesis)
   * - RV-2
     - The top's 18,201 flops need 19 chains of at most 1,000 on clk; the
       scan ports carried sixteen top chains (bits 32-47), and the stitch
       stops (FLW-0205).
     - high
     - The scan ports carry 24 top chains (bits 32-55; the plan's DFT
       section, the interfaces document's port table).
     - placement's scan stitch; ``make slice-scan-final`` on the final
       netlist
     - open (the final netlist of this RTL has not been built)
   * - RV-3
     - A READ offered right after a WRITEBACK's beat 1 waits one slot when
       the write-back buffer's next entry is held, since readiness needs
       buffer room before the next operation is known.
     - low
     - Kept: the saturating figures stay at 2.0 cycles (mixed stream of
       WRITEBACKs and READ hits included); the plan says so under the hit's
       cycle table.
     - bench ``test=workload`` (``mixed_req_interval``)
     - pass (bench)
   * - RV-4
     - ``db_free_soon`` takes the B5 decision's write flag through buffer
       room and readiness into ``req_ready``, ``first_q`` and ``wb0_q``: a
       new path from late decision logic into the ingress.
     - medium
     - Timed at placement and after the clock tree; if it misses, build the
       flag from B4 registers.
     - ``make slice-place``, ``make slice-cts`` (runs/llc_slice_place.rst,
       run 13)
     - open
   * - RV-5
     - A READ first offered in an even cycle to an idle slice is accepted two
       cycles later; the plan's sentence that no alignment cycle is added no
       longer held from the offer, and the rekeying latency of 17 cycles has
       no margin.
     - low
     - Latency counts from acceptance, as the requirements' figure does; the
       plan says so under the hit's cycle table.
     - bench ``test=latency`` (15 cycles), ``test=rekey`` (17)
     - open: ``test=latency`` 15; ``test=rekey`` 17 with no margin, and
       while rekeying a lone request waits up to three slots more before
       acceptance after one of the engine's moves (the plan, Rekeying)

Model checking
==============

Two Murphi models (``model/murphi``, ``make model``) check the message ordering
between requester, slice and controller, and the slot pipeline of one bank row.
Each finding below was a counterexample of a model run against an earlier
reading of the plan; the plan now carries the decision, and the models pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20 8

   * - Item
     - Failing case
     - Severity
     - Decision
     - Test or run
     - State
   * - MC-1
     - A second READ miss has nowhere to go while ``mem_req`` is stalled.
     - medium
     - A READ holds its in-flight entry, which carries its pending miss until
       ``mem_req`` takes it; rule 3 reserves in-flight space.
     - bench ``test=memory``; ``make model``
     - pass
   * - MC-2
     - A replayed READ of a dirty line evicted meanwhile sends its miss ahead of
       the write-back and installs stale data.
     - high
     - Rule 1 applies to replays against every entry but their own; replays
       and second probes wait while their line is moving.
     - ``make model``; bench ``test=errors``, ``test=rekey``
     - pass
   * - MC-3
     - A request held at the issue stage blocks the replay or fill it waits
       for: deadlock.
     - high
     - Fills, replays and rekeying operations reach the issue arbiter on
       paths of their own.
     - ``make model``; bench ``test=memory``
     - pass
   * - MC-4
     - Another domain's request misses a line that the first domain still
       holds dirty and reads stale memory.
     - medium
     - Requester contract: the last domain flushes before any request of
       another domain (``doc/interface.rst``).
     - bench requester asserts it
     - pass
   * - MC-5
     - A replay's writes land two cycles late, so a lookup four slots later
       reads the row before them; a dirty entry is lost.
     - high
     - Rule 2 counts a replay as issued in its second slot.
     - ``make model``
     - pass
   * - MC-6
     - Read as held from B4, outgoing FVB entries overflow depth 2 with three
       operations in a row.
     - medium
     - Outgoing lines hold an entry from the end of B4 to B6; incoming beat 0
       for B8 only.
     - ``make model``; bank unit test assertion
     - pass

Defects found after layout
==========================

Defects of the laid-out RTL (run 16, RTL of 52e84cc), each shown at the slice's
ports and traced in the RTL. Each row's test fails on the RTL before its decision
and passes after it. The mended RTL was laid out in run 18 and signed off there, not passing
(runs/README.rst, run 18; runs/llc_slice_signoff.rst, last section).

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20 8

   * - Item
     - Failing case
     - Severity
     - Decision
     - Test or run
     - State
   * - PR-1
     - ``rst_n`` falls between the edges of a cycle in which ``req_ready``
       (or ``mem_fill_ready``) is high: at the edge that ends it, valid and
       ready are both high, so the requester counts its request as accepted
       (the controller its fill beat as taken), and the slice comes out of
       reset with no record of it.
     - high
     - Both ready outputs are their registers ANDed with the ``rst_n`` pin,
       as ``ahb_hreadyout`` is ORed with its own. The pin-to-port paths are
       bounded by one ``clk`` period less the port's output budget (566 ps
       and 426 ps in func).
     - ``tests/top_ports/run.sh ready_reset``; the new paths in runs 17 and 18
       (runs/llc_slice_cts.rst, runs/llc_slice_route.rst)
     - pass (top_ports); timing met on run 18's final database: ``rst_n`` to
       ``mem_fill_ready`` +74.4 ps, to ``req_ready`` +303.4 ps at SS (OpenSTA
       on the extracted top with the bank's SS view, func.sdc)
   * - PR-2
     - A master starts an AHB-Lite transfer in the first or second ``hclk``
       cycle after ``hresetn`` rises. The port's synchronised reset, still
       low, clears the transfer it has just taken: the data phase ends OKAY
       with no effect (a write is lost, a read of ID returns 0), and an IDLE
       then waits a cycle.
     - high
     - The port holds a transfer taken while its synchronised reset is low
       and the ``hresetn`` pin is high, across both reset edges, and carries
       it out; the pin clears it while low, so none is taken in reset.
       ``ahb_hreadyout`` is the port's own once ``hresetn`` is high.
     - ``tests/top_ports/run.sh ahb_first`` (a bus whose default slave drives
       HREADY)
     - pass (top_ports)
   * - PR-3
     - With ``test_mode`` high and ``scan_en`` low, the top's clock gates (the
       egress, the in-flight table, the memory port, the return network, and
       those that synthesis infers) pass the clock only while their
       functional enable is set, so the registers behind them capture
       nothing.
     - medium
     - One OR, ``scan_en | test_mode``, in llc_slice feeds the test enable of
       every clock gate instance of the top; the floorplan stage connects SE
       of every inferred gate to that net, found from the RTL's gates.
     - ``tests/top_ports/run.sh test_mode`` (the 44 gate instances, RTL); the
       floorplans of runs 17 and 18 connect SE of all 82 inferred gates to
       ``gate_test_en`` (their logs, FLW-0204)
     - pass (top_ports); no capture test on a netlist with inferred gates
   * - DP-1
     - A READ miss is out on ``mem_req`` when ``rst_n`` pulses low; the
       memory controller, not reset with ``clk``, offers the fill in the first
       cycle after. The fill's lookup reached the banks while they wrote their
       256 T rows: a lookup read and an initialisation write on one T macro in
       one cycle (``a_tag_port`` in every bank).
     - high
     - No operation enters the cipher before ``init_done``: fills, replays,
       second probes, new requests, repairs and the rekeying engine's
       operations. The fill then answers its requester and installs nothing.
     - bench ``test=fill_after_reset`` (``rst_n`` low for 2, 5 and 10 cycles)
     - pass (bench)
   * - DP-2
     - A fix lookup that finds a tag error in a bank row its action does not
       write (a WRITEBACK or FLUSH hit in another bank, a rekeying SCAN that
       found a line in another bank, a READ meeting errors in two banks)
       counted it and left it: later lookups counted it again, a UE entry
       stayed and STATUS took it again as a new UE.
     - medium
     - Each such bank row gets a REPAIR, a fix lookup of that row alone sent
       before any replay, whose decision writes the row back corrected and
       invalidates uncorrectable entries. Tag errors count where a row is
       written back, once a row.
     - bench ``test=repair_other_bank``, ``test=repair_two_banks``,
       ``test=repair_rekey``
     - pass (bench)
   * - DP-3
     - Six WRITEBACK hits back to back whose lookups each meet a tag error
       (a stuck T bit does it on every lookup of its row): each replays and
       kept its write-back queue entry until its decision. With four held,
       the next new WRITEBACK waited at the issue stage for an entry, and the
       cipher, frozen behind it, held the replays that would free one. No
       request was answered again. Seven READ hits did the same with the
       egress's thirteen beats (two each).
     - high
     - A replay decision gives back what its probe holds under rule 3, and
       the replay takes it again at its own issue. While rekeying, the
       reservation follows the probe that holds it (the plan, Slot
       scheduling rules). No operation waits at the issue stage for room
       that only an operation behind it frees.
     - bench ``test=replay_stream`` (six WRITEBACKs), ``test=replay_read``
       (seven READs), ``test=replay_rekey`` (eighteen WRITEBACK misses
       while rekeying), ``test=replay_high`` (seventy-two, at in-flight
       table entries 16 to 19), ``test=replay_handover`` (ten, one at a
       time at entry 17, each second probe's replay held by rule 2 until
       its first probe's replay missed); sign-off's mutants check at
       0.941 ns (868 s, -j 4): a second probe's replay at entries 16 to 19
       that takes no reservation is caught, and a reservation kept twice
       at a handover at entry 17 is caught (the latency run's WRITEBACKs
       stop after four leaks). All-draw 26 of 30 caught (limit 26, 2
       equivalent), control 14 of 20.
     - pass (bench); mutants pass
