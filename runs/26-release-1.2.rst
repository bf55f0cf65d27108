Release 1.2: the transmit rule for an empty FIFO as a metal-only ECO (full-11)
==============================================================================

Release 1.2 is release 1.1's layout with one functional fix, made as a metal-only ECO named
``tx_underrun`` on release 1.1's routed database. It is the fix for plan review S6: the
transmitter decided on the stale word at an empty FIFO's read side, so a word pushed late for
the waiting lane or the next one was dropped as late, and which lane took the first word after
an underrun depended on the write pointer's crossing. Under the new rule an action that finds
the transmit FIFO empty pops nothing, raises TX_UNDERRUN and keeps its lane (interface
document, Transmit, and its erratum of release 1.1). The frozen sources still build release
1.1, and the ECO's changes stand beside them.

The patch
---------

The RTL change is one term in ``tdm_tx``, applied by make to a copy of the sources under
``build/algieba/tx_underrun/src`` (``eco/tx_underrun/rtl.patch``)::

    -            end else if (action && !head_late) begin
    +            end else if (action && !empty && !head_late) begin
                     lane <= lane + 3'd1;

The synthesis of the patched copy is the ECO's reference netlist. In release 1.1's netlist the
lane register steps through ``_34580_``, a NAND2B whose inverted input is !action and whose B
input is ``_07821_`` (!head_late), and ``_03877_`` is the FIFO's !empty (the NAND4 of the
pointer compare). ``flow/tx_underrun.tcl`` maps the change by hand onto one spare, the AND2 of
cluster 00 at the transmitter:

====================== ============================================================================
spare used             ``spare_00_and2_0`` (sg13g2_and2_1 at 1302.24, 650.16 um)
nets cut               ``_34580_/B`` off ``_07821_``; ``spare_00_and2_0/A`` and ``/B`` off the tie
                       net ``spare_00_tie_1``
nets made              ``spare_00_and2_0/A`` to ``_07821_``, ``/B`` to ``_03877_``; new net
                       ``tx_underrun_lane_step`` from ``spare_00_and2_0/X`` to ``_34580_/B``
cells                  none added, removed, moved or resized; decap and fill unchanged
unused spares          still tied and open, and dont_touch in the ECO's database
====================== ============================================================================

The wires of the four touched nets, from ``make eco-wires`` (lengths of the wire paths per
layer, in um)::

    _07821_                before     9.0 um  [Metal2 5.2, Metal3 3.8]
    _07821_                after    126.5 um  [Metal2 4.5, Metal3 100.6, Metal4 21.4]
    _03877_                before    44.8 um  [Metal2 8.6, Metal3 24.9, Metal4 11.3]
    _03877_                after    192.6 um  [Metal2 1.3, Metal3 147.1, Metal4 44.2]
    spare_00_tie_1         before    39.7 um  [Metal2 14.8, Metal3 25.0]
    spare_00_tie_1         after     37.5 um  [Metal2 9.7, Metal3 27.8]
    tx_underrun_lane_step  after    130.0 um  [Metal2 8.0, Metal3 111.5, Metal4 10.5]

.. image:: ../doc/images/tx_underrun_patch.png
   :alt: Close-up of the patch: new wires in colour by layer, removed wires hatched, the used
         spare, the drivers of its inputs and the lane step gate outlined

Routing with the other wires held
---------------------------------

So that no other wire can move, the ECO routes in a scratch session read from release 1.1's
DEF (a detailed route of the routed database may also rework the touched nets' neighbours). Every other routed net
(39,492) becomes a special net whose shapes are special wires, which the router keeps as
fixed shapes, and only the four touched nets are routed, on Metal2 to Metal4. Their entries are
then copied into release 1.1's DEF by ``scripts/splice_nets.py``, and every other line of the
DEF stays as it was. The nets fit below Metal5, so Metal5 and Via4 are held as well as
TopMetal1, TopMetal2 and their vias. Routing left 0 violations and 0 antenna violations, with
no diode added. The make stage stops unless release 1.1's DEF has its SHA-256 (fb97013dca8f...),
and ``make eco-guard-bad-input`` shows a copy with one coordinate changed refused.

``nets_rerouted`` is bounded at 4 in the ECO's configuration: the two logic nets that gain the
spare's inputs, the new net, and the tie net that loses two pins.

Tests on each side of the change
--------------------------------

``make eco-bench`` ran release 1.2's ``test=tx_underrun`` and release 1.1's on both RTLs:

====================================================== ==================================
run                                                    result
====================================================== ==================================
release 1.2's test on the patched RTL                  BENCH PASS
the same with the first synchronizer stage held        BENCH PASS (the held-edge case)
release 1.2's test on release 1.1's RTL                BENCH FAIL 29 errors
release 1.1's test on the patched RTL                  BENCH FAIL 6 errors
====================================================== ==================================

On release 1.1's RTL the lane words of slots 8, 9, 10, 11, 14, 15, 20, 22 and 32 and the flags
of eleven windows fail. Release 1.1's test fails on the patched RTL at slot 1 lane 0, slot 2
lane 2 (a word that the old rule dropped is now sent), slot 3 lane 2 (the document's example,
now dropped) and the flags of slots 1, 2 and 4. Two cases of the new test give the same outcome
under both rules (a lane 0 word half a bit clock after its deadline, and the slot 26 push
without the held stage), and the test says so. The held stage is a bench-only force
(``tests/tx_crossing_hold.sv``), which no sign-off run reads. On the patched copy ``make
eco-races`` passed the four race benches in both simulators and killed 6 of 6 race mutants.

The release run
---------------

``make signoff`` ran in a fresh clone of the release commit 75f0aa3 placed beside the
checkout, so that the lock was compared, with an empty build folder (``full-11``). It rebuilt
release 1.1's layout from synthesis, whose DEF the ECO stage found to have release 1.1's
SHA-256, applied the ECO, and ran both configurations side by side at 7 threads each. Their verdicts::

    signoff/algieba.toml:             SIGNOFF OPEN algieba (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
    signoff/algieba_tx_underrun.toml: SIGNOFF OPEN algieba (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults

Both are open on the pending pad capacitance row alone. The ECO's configuration includes the
locked limits and the chip's shared settings, names the chip ``algieba`` so that the record
check compares it with release 1.1's ``runs/signoff.csv``, and holds the ECO's sources, its
reference netlist, its layout and a ``[frozen]`` table from release 1.1's database. Its frozen
check passed 12 of 12 items (base layers, clock tree, ports, pins, pin order, outline, and
Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2 with 0 changes) and its goals 8 of 8::

    goals cells_added pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals cells_resized pass 0 (at most 0)
    goals nets_rerouted pass 4 (at most 4)

Equivalence with the patched synthesis, the RTL check against the patched RTL, gate-level
simulation of the patched bench (22 of 22), the bench (16 of 16), coverage (99.7 % of lines,
99.6 % of branches), mutants (30 of 30 and 20 of 20), timing (63 of 63), DRC (0 markers, 4,635
s), LVS (27 of 27), antennas, power, IR and the record check (22 of 22 within 2 %) passed. Every
own check of ``make signoff`` passed on the ECO's layout: equivalence (exit 0), reset X-check on
the RTL, the patched synthesis and the ECO's netlist, scan simulation and report (chains of 718
and 719), the memory BIST fault case, the test-mode change in reset (4,409 flops), the
floorplan (13 of 13), clock trunks (6,598 segments), supply EM (1,538,256 pass), the IR report,
the clock tree report, worst paths, the decap capacitance, the spare check with the ECO's list
and its bad input, the mask list and its bad input, the guard's bad input, the ECO's bench and
race runs, the patch picture and its bad input, and the views with their checks.

Against release 1.1, from the two runs of ``full-11``:

============================== ================== ================== ==================
figure                         release 1.1        release 1.2        change
============================== ================== ================== ==================
setup slack, slow              +0.364 ns          +0.364 ns          none
hold slack, fast               +0.082 ns          +0.082 ns          none
power, typical                 41.7756 mW         41.7757 mW         +0.0002 %
wire length                    3,416,229 um       3,416,622 um       +393 um (+0.012 %)
Metal3 / Metal4 wire           1,088,813 /        1,089,146 /        +333 / +65 um
                               873,987 um         874,052 um
vias                           356,713            356,738            +25
wire capacitance, slow         639.32 pF          639.44 pF          +0.02 %
cells placed                   39,656             39,656             none
reference netlist cells        30,462             30,487             +25 (+0.08 %)
IR drop, VDD                   0.088 %            0.088 %            none
DRC markers / LVS items        0 / 27 of 27       0 / 27 of 27       none
============================== ================== ================== ==================

In the same clone, ``make power-slow``, ``power-fast`` and ``supply-em-bist`` ran the slow-corner,
fast-corner and BIST cases on the ECO's layout (``slow-4``, ``fast-5``, ``bist-7``): 34.566,
53.005 and 18.743 mW, IR drop on VDD 0.090, 0.089 and 0.047 %, supply EM worst 0.495, 0.560 and
0.416 with all 1,538,256 items passing, and ``make leakage-125c`` passed 2 of 2 (0.097 mA of
leakage at 125 C). These equal release 1.1's runs ``slow-3``, ``fast-4`` and ``bist-6`` to the
digits given, as do the typical run's supply EM (worst 0.527) and IR report.

Every figure stays within the record check's 2 %. The reference netlist grew by 25 cells
because the patched RTL was synthesized afresh; the layout's cells are release 1.1's.

Masks
-----

``make check-masks`` compared release 1.1's GDS with the ECO's, layer by layer::

    Changed layers: 9
    mask        layer    purpose      class    state               XOR area um2    shapes
    Via1        19/0     drawing      routing  changed                    0.186        10
    Metal2      10/0     drawing      routing  changed                    8.501        22
    Metal2      10/22    filler       routing  changed                   11.240         9
    Via2        29/0     drawing      routing  changed                    0.956        28
    Metal3      30/0     drawing      routing  changed                   75.554        19
    Metal3      30/22    filler       routing  changed                   51.355        40
    Via3        49/0     drawing      routing  changed                    0.650        18
    Metal4      50/0     drawing      routing  changed                   18.006         9
    Metal4      50/22    filler       routing  changed                   42.183        16
    ...
    MASKS PASS: 9 layers changed (Via1 19/0, Metal2 10/0, Metal2 10/22, Via2 29/0, Metal3 30/0, Metal3 30/22, Via3 49/0, Metal4 50/0, Metal4 50/22), base and held layers unchanged

The wells, implants, Activ, GatPoly, Cont and their fill, every marker layer, and Metal5, Via4,
TopVia1, TopMetal1, TopVia2 and TopMetal2 with all their datatypes are unchanged. Metal1 is
unchanged too, so a metal-only revision of this release needs six masks: Via1, Metal2, Via2,
Metal3, Via3 and Metal4. Their fill changed where the new wires pass, because fill is drawn
round the wires. ``make check-masks-bad-input`` moved one logic cell by a site in a copy of
release 1.1's GDS and saw the check fail on Activ, GatPoly, NWell, pSD and Cont.

Timing at the changed paths
---------------------------

``make eco-paths`` gives the worst paths through the lane step gate's B input, which now sit
behind the spare and about 130 um of new wire. Setup is in func mode at the slow corner, hold
in func mode at the fast corner (ns):

======================== ============== ============== ==========================================
path                     release 1.1    release 1.2    worst path
======================== ============== ============== ==========================================
setup via ``_34580_/B``  +5.619         +4.957         a transmit FIFO word (written on clk) to
                                                       ``lane[0]``, bounded by the crossing's
                                                       maximum delay
hold via ``_34580_/B``   +0.515         +0.602         ``u_write_pointer_sync.stage2[2]`` to
                                                       ``lane[1]``
setup via spare's B      n/a            +78.295        ``read_gray[3]`` to ``lane[0]``
======================== ============== ============== ==========================================

In shift mode the setup through ``_34580_/B`` went from +35.574 to +34.915 ns and hold from
+0.513 to +0.602 ns. The chip's worst paths are elsewhere and unchanged.

Build folder lock
-----------------

The release runs both sign-offs from one make, and the Makefile now locks the build folder
around the stage chain. Two ``make route`` runs started in the same millisecond in an empty
folder (``lock-cold-3`` and ``lock-cold-4``) both exited 0: the second printed that it was
waiting, and the stages were built once, by the first. Two more started together on the
finished folder (``lock-warm-3`` and ``lock-warm-4``) rebuilt nothing, and the outputs equalled
those of a single run in another folder byte for byte. Without the lock, two ``make synth`` in
an empty folder failed on ``synth.hash.new``. A long run gives the lock back once its stages are
built: in ``lock-release-1`` a second make started 0.02 s after the first had released it,
where a make that keeps the lock made the second wait 3 s.

Release 1.1 stays buildable
---------------------------

``make eco`` in a fresh clone of release 1.1's commit 031c5cf, with an empty build folder and 8
threads, gave release 1.1's ECO DEF byte for byte (SHA-256 fb97013dca8f...). ``make views
views-check LAYOUT=build/algieba/eco`` in the checkout wrote release 1.1's views and passed their
checks. Its LEF, netlists, timing models and slow and fast parasitics equal those of ``full-9``
byte for byte; the SDC views were written without a sign-off run, and the GDS and the typical
parasitics differ only in their headers' dates.

What failed or was not run
--------------------------

* The first release run, ``full-10`` at commit abb4422, passed both sign-offs and every own
  check but the mask list: that commit's Makefile left out the mask check's include, so
  ``check-masks`` and ``check-masks-bad-input`` stopped with "No rule to make target". Commit
  75f0aa3 restored the include, and ``full-11`` ran them. The layouts of both runs are byte for
  byte the same, and so are all figures above.
* In ``full-10`` the own checks that ``make signoff`` started after giving the lock back ran
  without the lock, so a second make in the same folder could have hashed the stages at the same
  time. In 75f0aa3 they take it again. The lock also serializes whole runs until a long run gives
  it back, and a run that deletes the build folder while another holds the lock defeats it.
* The ECO used cluster 00's only AND2, so that cluster no longer counts as complete. On the
  ECO's layout 158 cells of the transmit FIFO lie beyond 200 um of a complete cluster (worst
  238.7 um) and one complete cluster, 26, stays within 200 um of the transmitter's centroid.
  The spare check reports these figures without judging them once spares are used.
* The extra crossing edge of silicon is tested only in RTL runs, by a force that holds the
  synchronizer's first stage for one edge. The sign-off bench may not reach inside the design,
  so its runs and every netlist run leave that case out.
* The scratch routing session reported one spacing fault on TopMetal1 among the pads' supply
  shapes, which the router does not count (DRT-9916). It lies in no touched net and is in
  release 1.1 too; sign-off DRC with the kit's deck is clean.
* ``make eco-wires`` and ``make eco-paths`` are reports with no verdict of their own. The mask
  list does not compare text layers, which make no mask.
* The GDS stream rules went by dates before 75f0aa3, so a freshly laid checkout rebuilt release
  1.1's GDS because ``flow/gds.py`` was newer. The GDS carries its writing date, so such a
  rebuild differs in bytes but not in shapes: against release 1.1's stream only 2,760 bytes of
  the date fields of the library and cell headers differed. The mask list compares shapes.
