Runs
====

Each row is a run that decided something, with the record that describes it.
The layout records 03 to 08 number the layout runs of their own series. Timing is at the slow corner
(1.08 V, 125 C) in the ``func`` mode unless noted: placed runs use estimated
wires and ideal clocks, routed runs extracted parasitics and propagated
clocks. Hold is the worst hold slack of the run (the fast corner where the run
had one). Area is the standard-cell area without fill.

==== ======== ====================== ========== ========== ========== ========== ========= ========== ======================================
run  commit   stage reached          WNS ns     TNS ns     hold ns    overflow   DRC       area um2   record
==== ======== ====================== ========== ========== ========== ========== ========= ========== ======================================
1    88936e9  synthesis              n/a        n/a        n/a        n/a        n/a       n/a        01-first-synthesis
2    d455576  detailed placement     -0.226     -0.226     -0.326     n/a        n/a       478,263    02-host-read-path
3    92a0cf3  detailed placement     +0.300     0.000      -0.231     n/a        n/a       478,263    two-cycle spi_miso turn-on (02)
4    2556b21  ECO, routed            +0.296     0.000      +0.098     0          0         598,750    03-first-route
5    2556b21  sign-off, no decks     -0.030     -0.030     +0.103     0          n/a       598,750    09-first-layout-signoff
6    a076961  ECO, routed            +0.216     0.000      +0.060     0          0         598,750    10-full-signoff, 08-layout-signoff
7    b392d01  detailed placement     -1.879     -34.767    +0.131     n/a        n/a       n/a        this page
8    5b5e92d  ECO, routed, GDS       +0.101     0.000      +0.092     0          0 counted 1,468,013  08-layout-signoff (layout run 10)
9    9c988c2  whole sign-off full-2  +0.101     0.000      +0.092     0          0         601,009    11-clean-rebuild-signoff
10   c8d68c4  power and IR, bist-1   n/a        n/a        n/a        n/a        n/a       n/a        12-power-integrity
11   8a8f381  whole sign-off full-3  +0.101     0.000      +0.092     0          0         601,009    11-clean-rebuild-signoff
12   0020ec2  ECO, routed, GDS       +0.212     0.000      +0.098     0          0         596,725    13-region-legalization
13   0020ec2  whole sign-off full-4  +0.214     0.000      +0.097     0          0         596,725    11-clean-rebuild-signoff
14   0020ec2  power and IR, bist-2   n/a        n/a        n/a        n/a        n/a       n/a        12-power-integrity
15   4acd581  whole sign-off full-5  +0.214     0.000      +0.097     0          0         596,725    11-clean-rebuild-signoff
16   55b2157  ECO, routed, pd-53     +0.543     0.000      +0.097     0          0 router  615,502    15-core-at-53, 14-pad-load-range
17   0cebe59  whole sign-off full-6  +0.543     0.000      +0.097     0          0         615,503    16-closure-signoff
18   0cebe59  power and IR, bist-3   n/a        n/a        n/a        n/a        n/a       n/a        17-ir-drop, 18-supply-em
19   0cebe59  power and IR, fast-1   n/a        n/a        n/a        n/a        n/a       n/a        17-ir-drop, 18-supply-em
20   7f84364  whole sign-off full-7  +0.543     0.000      +0.097     0          0         615,503    21-release-1.0
21   7f84364  power and IR, bist-4   n/a        n/a        n/a        n/a        n/a       n/a        21-release-1.0
22   7f84364  power and IR, fast-2   n/a        n/a        n/a        n/a        n/a       n/a        21-release-1.0
23   bb3b56e  power and IR, slow-1   n/a        n/a        n/a        n/a        n/a       n/a        22-leakage-125c
24   83ffcee  whole sign-off full-8  +0.543     0.000      +0.097     0          0         615,503    23-release-1.0.1
25   83ffcee  power and IR, slow-2   n/a        n/a        n/a        n/a        n/a       n/a        23-release-1.0.1
26   83ffcee  power and IR, fast-3   n/a        n/a        n/a        n/a        n/a       n/a        23-release-1.0.1
27   83ffcee  power and IR, bist-5   n/a        n/a        n/a        n/a        n/a       n/a        23-release-1.0.1
28   b4a7699  whole sign-off sp-1    +0.364     0.000      +0.082     0          0         612,200    24-spares-decap
29   031c5cf  whole sign-off full-9  +0.364     0.000      +0.082     0          0         612,200    25-release-1.1
30   031c5cf  power and IR, slow-3   n/a        n/a        n/a        n/a        n/a       n/a        25-release-1.1
31   031c5cf  power and IR, fast-4   n/a        n/a        n/a        n/a        n/a       n/a        25-release-1.1
32   031c5cf  power and IR, bist-6   n/a        n/a        n/a        n/a        n/a       n/a        25-release-1.1
33   abb4422  whole sign-off full-10 +0.364     0.000      +0.082     0          0         612,200    26-release-1.2
34   75f0aa3  whole sign-off full-11 +0.364     0.000      +0.082     0          0         612,200    26-release-1.2
35   75f0aa3  power and IR, slow-4   n/a        n/a        n/a        n/a        n/a       n/a        26-release-1.2
36   75f0aa3  power and IR, fast-5   n/a        n/a        n/a        n/a        n/a       n/a        26-release-1.2
37   75f0aa3  power and IR, bist-7   n/a        n/a        n/a        n/a        n/a       n/a        26-release-1.2
38   75f0aa3  tx_underrun rebuilt    +0.362     0.000      +0.082     0          n/a       n/a        this page
39   4b9a530  sign-off --only, base  +0.449     0.000      +0.052     0          n/a       n/a        27-release-1.3
40   db9d352  sign-off --only, int1  +0.996     0.000      +0.101     0          n/a       n/a        27-release-1.3
41   cde5c61  sign-off --only, leaf1 +0.998     0.000      +0.101     0          n/a       n/a        27-release-1.3
42   cde5c61  whole sign-off full-12 +0.998     0.000      +0.101     0          0         631,400    27-release-1.3
43   10fbdb3  whole sign-off full-13 +0.998     0.000      +0.101     0          0         631,400    27-release-1.3
44   10fbdb3  power and IR, slow-5   n/a        n/a        n/a        n/a        n/a       n/a        27-release-1.3
45   10fbdb3  power and IR, fast-6   n/a        n/a        n/a        n/a        n/a       n/a        27-release-1.3
46   10fbdb3  power and IR, bist-8   n/a        n/a        n/a        n/a        n/a       n/a        27-release-1.3
47   35ca261  whole sign-off full-14 +0.988     0.000      +0.102     0          0         697,288    28-release-1.4
48   c2cae2a  whole sign-off full-15 +0.989     0.000      +0.101     0          0         687,453    28-release-1.4
49   c2cae2a  power and IR, slow-6   n/a        n/a        n/a        n/a        n/a       n/a        28-release-1.4
50   c2cae2a  power and IR, fast-7   n/a        n/a        n/a        n/a        n/a       n/a        28-release-1.4
51   c2cae2a  power and IR, bist-9   n/a        n/a        n/a        n/a        n/a       n/a        28-release-1.4
52   ba17c54  whole sign-off         +0.823     0.000      +0.102     0          0         627,015    29-release-1.5
53   ef6302e  whole sign-off full-16 +0.823     0.000      +0.102     0          0         626,980    29-release-1.5
54   ef6302e  power and IR, slow-7   n/a        n/a        n/a        n/a        n/a       n/a        29-release-1.5
55   ef6302e  power and IR, fast-8   n/a        n/a        n/a        n/a        n/a       n/a        29-release-1.5
56   ef6302e  power and IR, bist-10  n/a        n/a        n/a        n/a        n/a       n/a        29-release-1.5
57   35d2a5a  whole sign-off full-17 +0.907     0.000      +0.105     0          0         626,097    30-release-1.6
58   35d2a5a  power and IR, slow-8   n/a        n/a        n/a        n/a        n/a       n/a        30-release-1.6
59   35d2a5a  power and IR, fast-9   n/a        n/a        n/a        n/a        n/a       n/a        30-release-1.6
60   35d2a5a  power and IR, bist-11  n/a        n/a        n/a        n/a        n/a       n/a        30-release-1.6
61   bc2bbec  whole sign-off full-18 +0.907     0.000      +0.105     0          0         626,097    30-release-1.6
62   dd181b9  whole sign-off full-19 +0.907     0.000      +0.105     0          0         626,097    31-release-1.6.1
63   dd181b9  power and IR, slow-9   n/a        n/a        n/a        n/a        n/a       n/a        31-release-1.6.1
64   dd181b9  power and IR, fast-10  n/a        n/a        n/a        n/a        n/a       n/a        31-release-1.6.1
65   dd181b9  power and IR, bist-12  n/a        n/a        n/a        n/a        n/a       n/a        31-release-1.6.1
66   63283f3  whole sign-off full-20 +0.907     0.000      +0.105     0          0         626,097    31-release-1.6.1
==== ======== ====================== ========== ========== ========== ========== ========= ========== ======================================

The placed hold figures are before the clock tree and mean little. Run 5's
setup figure is a recovery check on the core reset (-0.030 ns), the only
negative slack of that run. Run 6 is the layout that the full sign-off run ``full-1`` judged.

Run 7 is the placement of the current RTL and constraints, rerun from a
clean clone. Its worst path runs from the ALU's write address through the
register file's bypass into an AGU address register (SETAR), with three
unbuffered wires of 1.2 to 1.6 ns each. The clock-tree stage repaired timing
and closed it (run 6: +0.216 ns routed). Record 13 found the cause: the
legalizer pushed the register file's neighbours out of its region. Since run
12 the placed slack is +1.102 ns with ideal clocks.

Run 8 is the layout with slit pad straps, spaced fill tiles and leaf clusters
of at most 80 um. Its figures come from partial sign-off runs (``pd-7`` for
timing, layout and decks, ``pd-8`` for power and IR: 0.10% at 41.7 mW), not
from a whole run. Run 9 then judged the same layout as a whole, and the DRC
and clock-slew rows that ``full-1`` had left in the pending list were removed.
Its area is that of the whole placement, fill cells included.

Runs 9, 11, 13 and 15 are whole sign-off runs in every mode at every corner. Runs 9 and 13 were
made by ``make signoff`` in a fresh clone with an empty build folder, from synthesis to GDS.
Their timing figures are sign-off's (slow corner for setup, fast corner for hold), and their
area is sign-off's standard-cell area. Runs 10 and 14 are the power and IR checks at BIST pass 0
with supply EM on their currents. Run 12 is the layout that run 13 signs off, with the flow's
own timing at the ECO. ``runs/signoff.csv`` holds run 13's figures, written by the sign-off
command's ``--record`` option, and later runs are compared with it. Run 15 repeated run 13 on
the same layout at the commit that added the BIST fault case, and its record check passed.

Run 16 is the layout of the 53% core with the board edge at every input, judged by the partial
sign-off run ``pd-53`` (every layout and timing check but DRC and LVS). Its timing and area are
sign-off's, and DRC is the router's marker count.

Run 17 is the whole sign-off of run 16's layout, made by ``make signoff`` with ``--record`` in a
fresh clone with an empty build folder, which rebuilt the same layout from synthesis.
``runs/signoff.csv`` now holds its figures. Runs 18 and 19 are the power and IR checks on that
layout at BIST pass 0 and at the fast corner, with supply EM on their currents. Records 17 to
20 give the hand-off reports of that layout.

Run 20 is the release run of release 1.0, ``make signoff`` in a fresh clone of the release
commit with an empty build folder, and runs 21 and 22 its BIST and fast-corner cases. They
rebuilt the layout of run 16 and gave the figures of runs 17 to 19 again, and the record check
passed against ``runs/signoff.csv``.

Run 23 is the power and IR check at the slow corner (1.08 V, 125 C) on the layout of run 20,
with supply EM on its currents, for the leakage at 125 C. The configuration came with commit
bb3b56e, and the layout is that of release 1.0.

Run 24 is the release run of release 1.0.1, ``make signoff`` in a fresh clone of the release
commit with an empty build folder, and runs 25 to 27 its slow-corner, fast-corner and BIST
cases. The ECO DEF is byte for byte that of run 20, and every figure equals those of runs 20 to
23.

Run 28 is the whole sign-off of the layout with spare clusters and decap cells, made by ``make
signoff`` in the checkout at the flow of commit b4a7699, before the new checks were committed.
It ended SIGNOFF FAIL on the record check alone, since the setup slack moved from 0.543 to
0.364 ns, with DRC, LVS, timing and IR passing. Its area is sign-off's standard-cell area, the
spares included and the decap and fill cells not.

Run 29 is the release run of release 1.1, ``make signoff`` with ``--record`` in a fresh clone of
the release commit with an empty build folder, and runs 30 to 32 its slow-corner, fast-corner
and BIST cases. The ECO DEF is byte for byte that of run 28, and ``runs/signoff.csv`` now holds
run 29's figures. Release 1.0.1 still builds: ``make eco`` in a fresh clone of its commit
83ffcee gave run 24's ECO DEF byte for byte.

Runs 33 and 34 are whole sign-off runs of release 1.2, each ``make signoff`` in a fresh clone
of its commit with an empty build folder. Each rebuilt release 1.1's layout (ECO DEF byte for
byte that of run 29), applied the metal-only ECO ``tx_underrun``, and ran the sign-off of
release 1.1's layout and of the ECO's side by side; the row gives the ECO's figures, which
equal release 1.1's but for the wire figures (record 26). Both ended SIGNOFF OPEN on the
pending pad capacitance row alone. Run 33 did not run the mask check, whose make include its
commit left out; run 34 is the release run of release 1.2, with every own check. Runs 35 to 37
are its slow-corner, fast-corner and BIST cases on the ECO's layout.

Run 38 is ``make tx_underrun`` in a fresh clone of release 1.2's commit 75f0aa3 with an empty
build folder, after the main branch took the transmit rule into its sources. It rebuilt release
1.1's layout (ECO DEF SHA-256 fb97013dca8f...) and gave release 1.2's ECO DEF byte for byte,
SHA-256 fcb711092e35797295fa515f572851d6acc5005cfad66629672a3c4ba06a0ed8, the same as in run 34.
Its WNS is the flow's own routed timing of the ECO's layout, not sign-off's.

Runs 39 to 41 are ``signoff run --only slack,electrical,clocks`` (run 40 also ``power,goals``) in
the checkout, each with its own output folder, on the layouts that the flow of the named commit
built from the sources with the transmit rule: the first layout of these sources (39), the layout
with the clock tree, reset tree and margin changes (40), and the same with the clock leaf
balancing (41). Their electrical check was open on the pending pad capacitance row alone.

Run 42 is the whole sign-off of commit cde5c61, ``make signoff`` with ``--record`` in a fresh clone
with an empty build folder. It ended SIGNOFF FAIL on ``gatesim`` alone (``final/test=gpio``; record
27 gives the cause), with every other check passing but the pending pad capacitance, and every
own check passing. Run 43 is the release run of release 1.3, the same in a fresh clone of commit
10fbdb3, which adds the pending row for that item; its ECO DEF is byte for byte that of run 42
(SHA-256 0317928511fb...), and ``runs/signoff.csv`` holds its figures. Runs 44 to 46 are its
slow-corner, fast-corner and BIST cases on the same layout.

Run 47 is the first whole sign-off run of release 1.4's sources, ``make signoff`` with
``--record`` in a fresh clone of commit 35ca261 with an empty build folder. It ended SIGNOFF OPEN
on the pending pad capacitance row alone, with gate-level simulation 22 of 22. Its own checks
passed but for ``gpio-netlist-check``, whose copy of release 1.3 stopped on a variable that make
signoff passes on (fixed in 52ebfe6, after which both gpio targets passed in the same clone and
the rebuilt release 1.3 gave its ECO DEF byte for byte). Its clock tree report showed tdm_bclk
and spi_sclk skew at 0.220 and 0.104 ns against 0.130 and 0.057 ns, which led to the order of the
port trees in the next commits (record 28). Run 48 is the release run of release 1.4, the same in
a fresh clone of commit c2cae2a, and ``runs/signoff.csv`` holds its figures. Runs 49 to 51 are its
slow-corner, fast-corner and BIST cases on the same layout, run in a second clone of that commit
on a copy of its build folder, beside run 48's own checks.

Run 52 is the first whole sign-off run of release 1.5's sources, ``make signoff`` with
``--record`` in a fresh clone of commit ba17c54 with an empty build folder. It ended SIGNOFF OPEN
on the pending pad capacitance row alone. Its clock tree report showed spi_sclk's skew at
0.066 ns against 0.057 ns, which led to the spi_sclk session of the clock leaf balancing, and its
area report refused the root delay cells, which no class named yet; a kill aimed at a trial's
processes also stopped the rebuild of release 1.4 inside its folder, so its ``static-tree-rule``
and ``area-report`` failed. Run 53 is the release run of release 1.5, the same in a fresh clone
of commit ef6302e, and ``runs/signoff.csv`` holds its figures. Runs 54 to 56 are its slow-corner,
fast-corner and BIST cases on the same layout, in a second clone of that commit on a copy of its
build folder, beside run 53's own checks.

Run 57 is the first whole sign-off run of release 1.6's sources, ``make signoff`` with
``--record`` in a fresh clone of commit 35d2a5a with an empty build folder. It ended SIGNOFF OPEN
on the pending pad capacitance row alone, and its own checks passed but for
``clock-leaves-bad-input``, whose bad input the balancing never read on a layout that needed no
leaf move; commit bc2bbec makes it refuse the missing table up front. Runs 58 to 60 are its
slow-corner, fast-corner and BIST cases on the same layout, in a second clone of that commit on a
copy of its build folder. Run 61 is the release run of release 1.6, the same in a fresh clone of
commit bc2bbec; it built the same ECO DEF byte for byte, and ``runs/signoff.csv`` holds its
figures.

Run 62 is the first whole run of release 1.6.1's layout, ``make signoff`` with ``--record`` in a fresh clone of
commit dd181b9 with an empty build folder, after the power grid stage stopped drawing via arrays in
the pad row. It ended SIGNOFF OPEN on the pending pad capacitance row alone, every own check of
``make signoff`` passed (``make pad-row-drc`` and its bad input new among them), and its
``runs/signoff.csv`` is release 1.6's byte for byte. Runs 63 to 65 are its slow-corner,
fast-corner and BIST cases on the same layout, in a second clone of that commit on a copy of its
build folder, with ``make leakage-125c`` after them.

Run 66 is the release run of release 1.6.1, the same in a fresh clone of commit 63283f3, which
adds the DRC's ``tool:`` row to ``signoff/pending``; it built the same ECO DEF byte for byte
(SHA-256 71a01f98145945f942fdcb11...). It ended SIGNOFF OPEN on the pending pad capacitance row alone, with
sign-off's note that nothing fails under the DRC's row, every own check of ``make signoff`` passed,
and its ``runs/signoff.csv`` is the same byte for byte.
