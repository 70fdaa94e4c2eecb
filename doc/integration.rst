=============================
llc_slice: integration notes
=============================

What chip integration takes from the block: llc_slice with eight hardened llc_bank copies.
Each figure names the run that gave it. A figure marked *to be updated* comes from a database
that the slice's final runs replace: the slice's pins move to the spine's north and south
edges, and a new clock trunk changes the slice's insertion delay. Such a figure is taken again
from the final run before the hand-off is released.

Sources: "llc_slice: design plan and specification" (the plan), "llc_slice and llc_bank
interfaces" (the interface document), the flow's SDCs, the sign-off configurations and the run
records named in each line.

Hand-off contents
=================

``make handoff`` builds ``build/handoff/`` from committed files and the final databases of both
levels. No file of it but the views below is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - llc_bank (``build/handoff/llc_bank/``)
     - llc_slice (``build/handoff/llc_slice/``)
   * - LEF abstract
     - ``llc_bank.lef``: one view for R0 and MY (SYMMETRY X Y), every signal pin on the west
       edge; ``make handoff`` fails otherwise (``llc_bank_pins.txt``)
     - ``llc_slice.lef``; pins by edge and layer in ``llc_slice_pins.txt``
   * - Liberty, SS, TT and FF
     - ``llc_bank_SS.lib``, ``_TT``, ``_FF`` (flow/llc_bank/abstract.tcl, one corner a
       session, extracted parasitics)
     - ``llc_slice_SS.lib``, ``_TT``, ``_FF`` (flow/llc_slice/abstract.tcl, one corner a
       session, extracted parasitics, from the func SDC without ``set_driving_cell``)
   * - Insertion delay
     - ``llc_bank_<corner>.insertion``: the registers' mean clock arrival from ``clk``
     - ``llc_slice_<corner>.insertion``: the same from ``clk`` and from ``hclk``
   * - GDS
     - ``llc_bank.gds``
     - ``llc_slice.gds``, merged with the bank's layout by the slice's final stage
   * - Netlist
     - ``llc_bank.v``
     - ``llc_slice.v`` (the banks as instances of ``llc_bank``)
   * - SPEF
     - ``llc_bank_SS.spef``, ``_TT``, ``_FF``
     - ``llc_slice_SS.spef``, ``_TT``, ``_FF`` (the top's nets; each bank's come from the bank's
       SPEF, read under the instance's path)
   * - SDC, each mode
     - ``llc_bank_func.sdc``, ``llc_bank_shift.sdc``
     - ``llc_slice_func.sdc``, ``llc_slice_shift.sdc``

- ASAP7 ships one set of extraction rules. One extraction serves every corner, so the three SPEF
  files of a level are the same file under each corner's name.
- The hand-off SDCs are the flow's SDCs (flow/llc_bank/func.sdc, shift.sdc, flow/llc_slice/
  func.sdc, shift.sdc) as sign-off reads them, written out by ``write_sdc`` on the final database
  with the tree built: every port budget names the register whose clock arrival it counts from
  (``-reference_pin``), so the files need no script of the project to be read.
- The LEF and Liberty views that integration reads are committed under ``views/``, each with a
  first line that names its generator. ``make views`` writes them again from a fresh hand-off.
  Sign-off's ``rebuilt`` check holds them equal to a fresh build: the LEF byte for byte, Liberty
  within 1% or 0.5 ps.
- Committed now: the bank's views of its signed-off run 8 (``views/llc_bank.lef``,
  ``views/llc_bank_SS.lib``, ``_TT``, ``_FF``). The slice's views wait for its final database;
  their ``[[rebuilt]]`` entries stand commented out in the slice's sign-off configuration until
  then.
- To build from copies of the databases: ``make handoff HANDOFF_BANK_DB=<folder>
  HANDOFF_SLICE_ODB=<odb> HANDOFF_SLICE_SPEF=<spef> HANDOFF_SLICE_NETLIST=<v>
  HANDOFF_SLICE_GDS=<gds>``; no flow stage runs then.

Outline, pins and layers
========================

llc_slice
---------

- Die 615.8 x 546.54 um (the plan, Floorplan). Origin at the south-west corner.
- Banks: ``u_bank0`` to ``u_bank7``; bank b in row b/2 (row 0 north) and column b%2; the west
  column placed MY, the east column R0, so every bank's pins face the 100.0 um spine.
- The slice routes signals on M2 to M7 and carries supply on M1 to M9; M8 and M9 carry supply
  only. Its LEF obstructs M1 to M9 over the whole die: the chip routes nothing over the slice and
  connects to its signal pins and its M9 supply straps.
- Pins of the hand-off LEF (views/llc_slice.lef, ``llc_slice_pins.txt`` of ``make
  handoff-slice-views``) from the final database of run 18 (RTL of 4d49aaf), finished from its
  detailed route without the ECO stage (runs/llc_slice_route.rst, "Route of global route run 18, second try"); the ECO moves
  no pin. 1,446 signal pins:

  .. list-table::
     :header-rows: 1

     * - Edge
       - Layers
       - Ports
       - Span along the edge (um)
     * - North
       - M5, M7
       - ``req_*`` (317), ``rsp_*`` (272), ``ahb_*`` (83), ``clk``, ``rst_n``, ``hclk``,
         ``hresetn``, two ``scan_*`` (the hclk chain's)
       - x 257.9 to 356.1; ``clk`` at x 307.92 (M7)
     * - South
       - M5, M7
       - ``mem_*`` (656)
       - x 268.5 to 352.7
     * - West
       - M6
       - 79 ``scan_*`` (banks 0, 2, 4, 6 and the top's chains), ``test_mode``
       - y 6.0 to 541.4; ``test_mode`` at y 277.58
     * - East
       - M6
       - 32 ``scan_*`` (banks 1, 3, 5, 7)
       - y 133.3 to 413.7

  The spine runs from x 257.9 to 357.9 um, so the north and south ports sit over the spine's
  own edges.

- The slice's LEF, as ``write_abstract_lef`` gives it, carries every supply shape of the slice
  as a pin (M1 to M9, 19.8 MB on the tree-stage database). Integration connects to M9 only
  (Power hook-up below).

llc_bank
--------

- Die 251.1 x 125.82 um, core 250.02 x 124.764 um (the plan, Floorplan).
- One LEF for both columns: SYMMETRY X Y; the slice places it R0 (east column) and MY (west).
- 780 signal pins, every one on the west edge (the spine's side), on M2 and M4 alternately,
  y 1.04 to 40.00 um; ``clk`` on M2 at y 27.036 to 27.054 um (``llc_bank_pins.txt`` of the
  hand-off of run 8).
- Supply pins: 40 M5 straps a net (VDD, VSS), the bank's full height, over the SRAMs only.
- The bank routes signals and supply on M1 to M5; the slice routes nothing over a bank below M6.

Clocks and insertion delay
==========================

llc_slice
---------

- ``clk``: 941 ps (1.0625 GHz); ``hclk``: 2.5 ns (400 MHz), asynchronous to ``clk``. Shift:
  both at 10 ns (100 MHz).
- Insertion delay: the top's registers' mean clock arrival from the pin, banks' registers apart
  (their own arrival is the bank pins' plus the bank's insertion). From the hand-off's Liberty
  sessions (one corner a session) on the final database of run 18, extracted, propagated
  clocks, the bank's run-8 views (``llc_slice_*.insertion``):

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``clk`` (ps)
       - ``hclk`` (ps)
     * - SS
       - 694.6
       - 176.0
     * - TT
       - 528.9
       - 132.3
     * - FF
       - 437.3
       - 106.3

- The final stage's report of the same database (reports/final_clock.rpt) gives the top's
  registers at SS 663.7 to 814.8 ps (mean 715.4 ps) and the bank clock pins at 270.8 to 297.6
  ps; at FF mean 446.4 ps and 216.0 to 229.4 ps. The Liberty sessions' figure is lower than the
  final report's mean; the two count different register sets, which this note has not resolved.
- The Liberty models carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
  on the clock pins.

llc_bank
--------

- ``clk`` only. Insertion (registers' mean arrival from the pin, extracted, run 8): SS 442.7 ps,
  TT 312.5 ps, FF 238.8 ps. The SRAMs' clock pins lead that mean by 35 ps at SS, the FVB's 16
  read-select registers by about 120 ps (the plan, Clocks and resets).
- The slice's tree balances each bank's pin against the top's registers with these figures: the
  bank pins at 400.3 to 400.9 ps at SS in the tree stage of run 8.

Port budgets
============

Each budget is the delay outside the level, counted from the mean clock arrival at that level's
registers (sign-off's ``at_mean_arrival``: the register nearest the mean is the reference pin, and
the hand-off SDCs name it). Derived in the plan, Budgets; the SDCs and the sign-off
configurations carry the same figures. The plan's Budgets counts the slice's budgets "from the
mean clock arrival at the port registers"; the SDCs count from the mean of all the level's
registers on that clock, banks' registers and clock gates apart. Every port: driver ``BUFx4_ASAP7_75t_R``, load 10 fF.
Uncertainty 28 ps setup, 8 ps hold; derates 5% on cells and nets, 10% on the SRAM.

llc_slice
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode, clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``req_*``
     - func, clk
     - 375 / 0
     - 375 / 0
   * - ``rsp_*``
     - func, clk
     - 425 / 0
     - 425 / 0
   * - ``mem_*``
     - func, clk
     - 515 / 0
     - 515 / 0
   * - ``ahb_*``
     - func, hclk
     - 1,250 / 0
     - 1,250 / 0
   * - ``scan_in``, ``scan_out`` (bit 55 on hclk, the others on clk)
     - func
     - 100 / 0
     - 100 / 0
   * - every data and scan port (bit 55 on hclk)
     - shift, 10 ns
     - 3,000 / 0
     - 3,000 / 0
   * - ``rst_n``, ``hresetn``
     - func
     - one period of its clock to the synchroniser (941 ps, 2,500 ps), no hold check
     - to a port, that period less the port's output budget: ``rst_n`` to ``req_ready`` 566 ps
       and to ``mem_fill_ready`` 426 ps, ``hresetn`` to ``ahb_hreadyout`` 1,250 ps (shift: 7,000
       ps each); no hold check
   * - ``test_mode``
     - func
     - one ``clk`` period (941 ps), no hold check; static while the clocks run
     -

- ``clk`` to ``hclk`` crossings: 941 ps max delay (10 ns in shift) without clock latency, no
  hold check, both ways.
- The budgets count from the slice's registers, which see the clock one insertion delay after
  the slice's ``clk`` pin. The chip's registers at the other end of a budget are balanced to the
  pin's arrival plus that insertion delay; the Liberty models carry it as the clock pins'
  ``max_clock_tree_path`` and ``min_clock_tree_path``.

llc_bank (inside the slice)
---------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input max / min (ps)
     - Output max / min (ps)
   * - every data port
     - func, 941 ps
     - 565 / 100 (60% of the period outside)
     - 470 / 100 (50% outside)
   * - every port
     - shift, 10 ns
     - 6,000 / 100 (60%)
     - 5,000 / 100 (50%)
   * - ``test_mode``
     - func
     - one period (941 ps), no hold check
     -

- The bank's inputs come from the issue register at the spine's head, its outputs go to the
  return network's midpoint register (rows 2 and 3) or the head register (rows 0 and 1). The
  slice meets hold at the bank's pins on the spine; the bank's Liberty carries the hold each pin
  needs (at SS, for example, 390.2 ps rising and 412.1 ps falling on ``cmd_act_dwr`` from the
  bank's ``clk`` pin, since the bank's registers see the clock 442.7 ps after it).
- The plan's Budgets gives the bank's func figures only; the shift figures (60% and 50% of the
  10 ns period) stand in the bank's shift SDC and sign-off configuration.

Timing models: what they cover
==============================

Both levels' Liberty models come from OpenSTA's ``write_timing_model`` on the func SDC, one
corner a session (with several corners loaded, every view got the slow clock-to-output). Each
holds, per port: setup and hold against its clock on an input, clock-to-output against the
output's load on an output, and the clock pins' ``min_clock_tree_path`` and
``max_clock_tree_path``. The bank's models have no port-to-port arc: every bank port ends at or
starts from a register. The slice's have three, each combinational (a ready register ANDed
with the reset pin), rising at SS into 11.52 fF in the views of run 18's final database:
``rst_n`` to ``req_ready`` 214.9 ps, ``rst_n`` to ``mem_fill_ready`` 283.6 ps, ``hresetn`` to
``ahb_hreadyout`` 287.6 ps. The SDCs bound the first two by ``set_max_delay`` (566 ps and
426 ps in func: the period less each port's output budget).

What the models leave out, which integration checks by other means:

- Shift mode. The models are of func only. Shift at 10 ns is timed from the netlists, the SPEF and
  the shift SDCs of the hand-off.
- ``scan_en`` on the slice: no arc. Both of the slice's SDCs hold it by case analysis (0 in func,
  1 in shift), so nothing at the slice times its change between shift and capture. (The bank's
  models were written with ``scan_en`` free and carry its setup and hold.)
- ``rst_n``, ``hresetn`` and ``test_mode``: setup only, to one period of their clock, no hold, as
  the SDCs bound them (asynchronous assertion into the synchronisers; ``test_mode`` static).
- ``req_addr[5:0]``, ``req_last`` and ``ahb_htrans[0]``: no arc. The slice reads nothing of them
  (the slice's sign-off configuration lists them as unread inputs, with the reason).
- Electrical limits: no ``max_transition`` or ``max_capacitance`` on any pin, no minimum pulse
  width or period on the clock pins. The SDCs' 10 fF load and ``BUFx4_ASAP7_75t_R`` driver are
  what the levels were closed against.
- Power: no leakage or internal power. Power comes from the netlists and SPEF.
- The clock-domain crossings between ``clk`` and ``hclk`` lie inside the slice (request and
  acknowledge toggles through two-flop synchronisers) and reach no port.
- The mean clock arrival (the insertion delay above) is in the ``.insertion`` file beside each
  model; the model's clock-tree paths give the earliest and the latest sink. On the slice the
  earliest sinks are the banks' clock pins (``min_clock_tree_path`` 371.3 ps rising at SS on the
  tree-stage database of run 8), the latest registers 920.0 ps.
- The views' SDC leaves ``set_driving_cell`` out. ``write_timing_model`` counts the clock port's
  driving cell into every arc: on the tree-stage database of run 8 the slice's registers sit
  815.5 ps after ``clk`` at SS without the driver, and 840.5 ps in the tree stage's own report,
  which has it.
- The bank's views leave out the clock port's driver only: its data inputs keep the
  ``BUFx4_ASAP7_75t_R`` driver of flow/llc_bank/func.sdc, whose delay the model counts into every
  input arc, and which the slice's own timing counts again at the bank's pin. Against a model of
  the same database at SS from the SDC without any ``set_driving_cell`` (one trial session, not
  committed), the committed SS view's setup constraints are 6.6 to 16.5 ps larger (mean 8.8 ps,
  422 arcs) and its hold constraints 6.1 to 14.5 ps smaller (mean 8.4 ps, 421 arcs);
  clock-to-output and insertion are the same. So the slice reads setup at the bank's pins some
  9 ps pessimistic and hold some 8 ps optimistic (TT and FF not compared). Flat timing of both
  levels, which the plan names as the judge of hold at the bank's pins, does not use the views.
  Writing the bank's views from an SDC without drivers, as the slice's are, changes the bank's
  views and with them every slice stage that reads them: it waits for the next regeneration of
  the bank's views.

Power hook-up
=============

- One supply pair, VDD and VSS; the targets stand at SS, 0.63 V, 100 C. No power domain, no
  switch, no retention.
- The slice's grid: M1 and M2 rails in the spine, the channels and the edge rows; M5 straps at
  5.4 um a rail outside the banks; M6 straps at 5.4 um a rail, and at 2.7 um over the banks,
  joined to each bank's M5 straps; M7 straps 0.544 um at 5.4 um a rail; the mesh on M8 and M9,
  straps 1.6 um wide at 5.2 um a rail (flow/llc_slice/pdn.tcl).
- The chip connects to the M9 straps. Feed points: one a rail every 50 um, the chip's bump grid
  above the slice: VDD at x = 25 + 50i, y = 25 + 50j um (132 points), VSS offset by half a pitch
  both ways, at x = 50 + 50i, y = 50 + 50j um (120 points), each on the nearest M9 strap of its
  net (signoff/llc_slice.power.toml, written by the floorplan stage).
- Static IR drop: 3% a rail in all, shared out as 2.5% for the slice at the banks' pins and 0.5%
  for each bank inside (the plan, Power grid). Measured:

  .. list-table::
     :header-rows: 1

     * - Share
       - Limit
       - VDD
       - VSS
       - Run
     * - slice, at the banks' pins
       - 2.5%
       - 2.00% (12.58 mV at ``u_bank3``)
       - 2.08% (13.08 mV at ``u_bank0``)
       - slice sign-off ``ir`` on run 18's final database, each bank at the 46.92 mW of its
         own run ("llc_slice: sign-off", last section)
     * - each bank, inside
       - 0.5%
       - 0.81% (5.09 mV)
       - 0.64% (4.01 mV)
       - bank sign-off ``ir`` of the rebuild at 0975c57, run at 43a2eeb (runs/llc_bank_signoff.rst,
         "The bank's own bench, on run 8's layout")
     * - sum
       - 3%
       - 2.81%
       - 2.71%
       - ``scripts/ir_combined.py`` on those two sign-off runs

- The bank's own drop is over its 0.5% share on VDD and VSS. The bank's sign-off holds it to
  3%, not 0.5%. The sum stays under 3%.
- The slice's ir check counts each bank at 46.92 mW, some 74 mA at 0.63 V (the bank's own
  sign-off run's power).
- The drops rest on the workload's power at SS with each SRAM taken at 2 mW (the bank's sign-off
  configuration), an estimate (see Estimates).

Reset and the first access
==========================

- ``rst_n`` (``clk``) and ``hresetn`` (``hclk``), active low, asserted asynchronously, released
  through a two-flop synchroniser in their own domain. Every other flop resets synchronously.
  ``rst_n`` is held low for at least two ``clk`` cycles (the slice's sign-off configuration
  counts on it for the banks' reset).
- Each bank's reset is the top's register ANDed with the ``rst_n`` pin: it falls with the pin
  and rises only through the register, after the synchroniser, low for at least two cycles.
- ``req_ready`` and ``mem_fill_ready`` are their registers ANDed with the ``rst_n`` pin: both are
  low from the pin's fall, before any ``clk`` edge, so the slice takes no beat while ``rst_n`` is
  low.
- After ``rst_n`` ends, each bank writes its 256 tag rows invalid, one row a cycle, before
  ``req_ready`` can rise. STATUS[2] (init done) reads 1 once all eight have finished.
- First access after ``rst_n``: init done rises 262 ``clk`` cycles after ``rst_n`` is released
  (the slice's smoke test, ``tests/top_smoke/run.sh``, RTL of 0af72ea, Verilator): two edges
  in the synchroniser, one in the top's bank-reset register, one in the bank's reset register,
  256 rows, two registers that combine the eight banks' ``init_done``. Then software loads
  KEY_CUR and sets EN (Programming sequence). In the same test, with ``hclk`` at 2.5 ns and
  ``hresetn`` released with ``rst_n``, the EN write completed 379 cycles after the release (an ID
  read, the STATUS polls, four key writes and CTRL) and the first request was taken at 384
  cycles: the ingress takes a first beat only in an even cycle of its slot counter.
- A reset of ``clk`` alone clears keys, EN, the KEY_CUR lock, counters and every tag: the slice
  takes no request until KEY_CUR has been written and EN set again. A fill that arrives after
  the reset waits until the tag initialisation is done, then answers its requester and installs
  nothing (the interface document, Where requests meet).
- A reset of ``clk`` alone cuts the transfers in progress. A beat offered on ``rsp``,
  ``mem_req`` or ``mem_wb`` before ``rst_n`` falls may still be taken at the first edge after it,
  and the rest of that response or write-back is not sent. The requester and the memory controller drop a
  response, write-back or fill that ``rst_n`` cut, and do not finish it.
- A reset of ``hclk`` alone ends the AHB transfer in progress and leaves the ``clk`` registers as
  they are. A cut transfer takes effect only if its request had reached the ``clk`` side.
- Every AHB transfer waits for the ``clk`` side: no transfer completes while ``clk`` is in reset.
- A master may start a transfer in the first ``hclk`` cycle after ``hresetn`` rises. One whose
  address phase falls in the two cycles in which the AHB port's synchronised reset is still low
  is held with ``ahb_hreadyout`` low and carried out; an IDLE in them gets a zero-wait OKAY. No
  transfer is taken while ``hresetn`` is low.

Programming sequence
====================

Registers on the AHB-Lite slave, 32 bits, ``ahb_hsize`` = 2 only (the interface document,
Register map). Each transfer crosses into ``clk`` by a request and acknowledge handshake through
two-flop synchronisers; ``ahb_hreadyout`` stays low until the acknowledge returns.

1. After ``rst_n``: poll STATUS (0x08) until bit 2 (init done) is 1. KEY_CUR writes before it
   get ERROR.
2. Write KEY_CUR0..3 (0x10 to 0x1C): w0[31:0], w0[63:32], k0[31:0], k0[63:32]. Accepted only
   after init done and before the first EN = 1 since ``rst_n``.
3. Optionally write LFSR_SEED (0x44; a zero write is ignored; reset value 32'h1).
4. Write CTRL (0x04) = 1 (EN). Accepted only once all four KEY_CUR words are written since
   ``rst_n``. From then on KEY_CUR is locked (ERROR) until the next ``rst_n``.
5. Requests flow. CTRL.EN = 0 stops the ingress after the request in progress.

Rekeying:

1. Write KEY_NEXT0..3 (0x20 to 0x2C). Refused (ERROR) while rekeying.
2. Write CTRL = 3 (EN and REKEY). Accepted only with EN already set, EN written as 1 in the same
   write, and no rekeying in progress; REKEY reads 0.
3. Poll STATUS bit 0 (rekey busy) until 0. Meanwhile every request probes twice; saturating
   hits run at 4.49 to 4.52 cycles a request (limit 4.6). A lone hit returns in 15 cycles
   through the first probe and 17 through the second (limit 17). A request that meets no other
   request is not accepted in the three slots after one of the engine's moves, so ``req_ready``
   stays low up to three slots longer; a READ of a line between its MOVE_OUT and MOVE_IN is
   answered from the rekey line buffer (the plan, Rekeying). Worst of 400 lone READ hits in
   sign-off's bench run: 17 cycles (RTL of 50b1a6a; the layout of run 19 is of the RTL of
   4d49aaf, which gives 21).
   STATUS bit 1 is the current epoch.
4. Rekeying takes 18 cycles for each of the 256 rows and 54 for each resident line that moves
   (36 for one whose row stays), since the engine issues one operation in nine slots, with
   traffic or without (the plan, Rekeying). With no traffic: 4,615 cycles (4.3 us)
   with an empty cache and 68,349 cycles (64.3 us) after 1,281 lines were written (1,182 moved
   or rewritten), measured on the bench of d09396e with a throwaway test (not committed); at
   most 225,792 cycles (212 us) with every way valid (derived). Under traffic, each slot in which
   the issue stage holds an operation adds two cycles (the rekey test of the bench of d09396e:
   10,291 cycles, 556 of them held).

Errors: a tag UE sets STATUS[3] (write 1 to clear) with bank [6:4], row [14:7] and way [15] of
the first, and holds ``ahb_irq`` high while set. CNT_TAG_CE, CNT_TAG_UE, CNT_DATA_CE and
CNT_DATA_UE (0x30 to 0x3C) count to 65,535; any write clears. A tag error counts once for its
bank row, when the slice writes the row back corrected (the plan, Errors). ERR_INJ (0x40) flips
1 or 2 bits of the next tag or data write, for tests.

Scan
====

- Mux-D scan flops (SDFH) replace every flop but the reset synchronisers. 56 chains,
  ``scan_in[55:0]`` to ``scan_out[55:0]``, 40,907 flops (final netlist of run 18, ``make
  slice-scan-final``):

  - bits 0 to 31: bank b chain c at bit 4b + c; four chains a bank of 661 flops each (bank run 8).
  - bits 32 to 54: the top's chains on ``clk``, 856 flops each and 836 in bit 54.
  - bit 55: the top's chain on ``hclk``, the AHB block's 87 flops (86 before the AHB hold
    register).

- ``scan_en`` high shifts every chain. The clock gates pass the clock while ``scan_en`` or
  ``test_mode`` is high; the SRAMs' chip enables are held off while ``scan_en`` is high.
- ``test_mode`` opens every clock gate. It is static: the tester sets it before the clocks start
  and holds it for the whole session. The shift SDC holds it low (the gates open under
  ``scan_en``).
- Shift clock: ``clk`` and ``hclk`` at 10 ns (100 MHz), 3 ns outside the slice on every port.
  The longest chain (856 flops) loads in 8.56 us.
- Chains are stitched by location and ordered by clock leaf, latest first, so that a flop's scan
  input comes from a flop clocked no earlier than itself.
- Shift through every chain passed on the final netlists of run 18 (RTL 4d49aaf, without the
  ECO stage) and of the bank's rebuild: 56 of 56 chains, 40,907 flops, 1,222 s in Icarus
  (``tests/scan_shift/check_slice.sh``, the script of ``make slice-scan-final``); the copy with
  chain 32 broken fails as it must.
- Scan ports sit on the west and east edges on M6 (run 18's final database; the plan lets them
  stay there), each bank's beside its row; the hclk chain's two on the north edge.

Estimates: the SRAM's typical-only view
=======================================

``fakeram_256x128`` has a typical timing view only. Every figure that rests on it is an estimate:

- The bank's setup and hold inside (sign-off run 8: setup +5.2 ps, hold +9.8 ps), on paths into
  and out of the SRAMs, with the SRAM derated 10% both ways in place of SS and FF views.
- Not the bank's Liberty models or insertion delay: every bank input loads a plain register at
  the bank's edge and every output comes straight from a register (the interface document,
  llc_bank ports), and the SRAMs' clock pins count in no register's mean arrival.
- The SRAMs' power (80 macros: 10.3 mW idle, 182.6 mW sustained, typical Liberty) and the
  drop analyses, which take each SRAM at 2 mW.
- The idle ratio counts standard cells only and does not rest on the SRAM.

Measured performance
====================

From sign-off's bench run on the RTL of 52e84cc with the bench of a2bc1f2 (``signoff run
signoff/llc_slice.toml --only design,bench,coverage``, the slice's sign-off record, "Mutants on
the revised RTL"; the project's bench at FVB_DEPTH 2 and 3 gives the same figures, but the
misses: 4.25 cycles):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Hit latency, farthest bank, first beat after acceptance
     - 16 cycles
     - 15 cycles
   * - Hit latency while rekeying, worst of 400 lone READ hits
     - 17 cycles
     - 17 cycles (RTL of 50b1a6a, sign-off's bench run and Verilator seeds 1 to 16; the
       layout of run 19 is of the RTL of 4d49aaf, which gives 21)
   * - Saturating hits, cycles a request
     - 2.0
     - 2.0
   * - Line rate from one bank, cycles a line
     - 2.0
     - 2.0
   * - Write-back lines into one bank, cycles a line
     - 2.0 (a goal of the slice's limits)
     - 2.0
   * - Write-backs and READ hits mixed, cycles a request
     - 2.0
     - 2.0
   * - Saturating hits while rekeying, cycles a request
     - 4.6
     - 4.52
   * - READ misses, cycles a miss
     - none
     - 4.4 (memory at 40 cycles; the cause of the rest is in the slice's pending list)
   * - Idle over sustained standard-cell power at SS
     - 15%
     - 14.2% with leakage, 12.7% without (both levels' final databases: run 16 of RTL 52e84cc
       without the ECO stage and the bank's rebuild; "Power of both routed levels: idle ratio")

Taken from run 18's final database, and still to be taken
=========================================================

Taken from the final database of run 18 (RTL of 4d49aaf), finished from its detailed route
without the ECO stage (not signed off; runs/llc_slice_route.rst, "Route of global route run 18, second try"):

- The slice's pins (Pins above), its insertion delay at SS, TT and FF (Clocks above), and its
  Liberty models and LEF (views/llc_slice.lef, views/llc_slice_*.lib; ``make
  handoff-slice-views``, ``make views-slice``), held by sign-off's ``[[rebuilt]]`` entries.
  The ECO stage moves no pin, but its repairs change the Liberty models' figures.

Still to be taken:

- All of the above again from the database that passes sign-off.
