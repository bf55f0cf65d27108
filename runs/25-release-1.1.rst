Release 1.1 sign-off (full-9)
=============================

Release 1.1 is commit 031c5cf. Since release 1.0.1 (commit 83ffcee) the layout carries 49
clusters of spare cells and fills its rows with decap cells placed before detailed routing, and
the ECO repairs setup to 0.5 ns (record 24). The RTL, the constraints, the outline, the macro
placement and the pad ring are unchanged. New own checks and reports came with it: the
spare-cell check, the clock tree report, the worst paths, the test_mode path, the decap
capacitance and the spare picture, all run by ``make signoff``.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of the release commit placed beside
the checkout, so that the lock was compared, with an empty build folder. It rebuilt the layout
from synthesis, ran the whole sign-off at 8 threads, wrote ``runs/signoff.csv``, then ran the own
checks and the views::

    SIGNOFF OPEN algieba (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable because this run wrote the figures (``20 figures were written
to runs/signoff.csv, not compared``); the file is committed from this run. The ECO DEF is byte
for byte that of ``sp-1`` (SHA-256 fb97013dca8f...), and every figure of the sign-off report
equals that run's but the RTL simulation time. Setup +0.364 ns (slow corner), hold +0.082 ns
(fast corner), 41.78 mW, IR drop 0.088%, 0 DRC markers in 4,829 s, LVS 27 of 27. The bench
passed 16 of 16 items, gate-level simulation 22 of 22, coverage 99.7% of lines and 99.6% of
branches, mutants 30 of 30 and 20 of 20. Electrical is open on the pending pad capacitance row
alone (13 pins at 10.29 pF), so the release is not signed off.

The own checks that ``make signoff`` ran on the same layout::

    equivalence of build/algieba/netlists/eco/algieba.v: exit 0
    netlists_eco_algieba: RESET XCHECK PASS: 19 output pads known over 416 samples
    spare flops: 98 outside the chains, in reset
    SCAN SIM PASS
    scan report: PASS
    bist fault: PASS, clean run passes and the stuck bit fails Y bank 2 alone
    liberty_models: TEST MODE RESET PASS: 4409 flops in their reset state after each of 28 changes of test_mode, 10 SRAMs not accessed
    kit_models: TEST MODE RESET PASS: 4409 flops in their reset state after each of 28 changes of test_mode, 10 SRAMs not accessed
    test_mode to last reset pin: 11.840 ns at the slow corner (u_core.u_spi.shift[125]$_DFF_PP0_/RESET_B)
    check_floorplan: 13 passed, 0 failed
    clock_trunk_width: 6598 passed, 0 failed, 3380 pin stubs left out
    SPARES PASS
    supply_em: 1538256 passed, 0 failed
    ir_report: 6 passed, 0 failed
    clock_tree_report: 14 rows from 6 sessions, clock networks 10.90% of the typical power
    decap capacitance: 2.398 nF in 71453 cells at 1.20 V and 25 C
    timing model slow: PASS, 14 pad paths, worst difference 0.005 ns on exact paths (tolerance 0.025 ns)
    lef abstract: PASS, 36 ports and supply nets, 56 pins on 56 bond pads, 2384.000 x 2384.000 um, obstructions on 7 layers
    netlists: PASS, 130167 cells, 260456 supply connections to IOVDD, IOVSS, VDD, VSS; names, masters and signal connections match
    parasitics: PASS, the three corners agree below the header, capacitance scaled 1.12 and 0.88 at slow and fast
    sdc view func.sdc: PASS, 19 outputs at 10 pF within 1%, read in set_units -time ns -capacitance fF -resistance kOhm
    gds: PASS, the view is build/algieba/eco/algieba.gds of run build/signoff/algieba, whose DRC and LVS passed

``make check-spares`` on the ECO DEF, against the DEF of detailed placement::

    clusters                      49, 49 complete
    spare share                   2.22%
    PASS spare_distance           worst 174.7 um (limit 200) at load_slew10876, nearest spare_47
    PASS spare_transmitter        109 cells, centroid (1283.0, 656.6) um, complete clusters within 200 um of the centroid 2 (00 26), of any cell 6
    PASS spare_ties               1568 inputs on 196 tie nets (at most 8 loads), 686 outputs open, 98 flops with SCE, SCD, CLK, D, RESET_B tied low
    PASS spare_positions          882 spares of build/algieba/detail_place.def against 882 here, 0 changed
    SPARES PASS

Power runs
----------

In the same clone, ``make power-slow`` (``slow-3``), ``make power-fast`` (``fast-4``) and ``make
supply-em-bist`` (``bist-6``) ran alongside the whole run at 4 threads, and ``make leakage-125c``
after it. The IR reports of the slow and fast runs were made again once the whole run's
``report.json`` existed, as the checks page describes. Every run counts the 71,453 decap cells,
whose leakage is summed here from each run's ``power/instances.tsv``:

=====================  ========  ========================  =============  =====================
case                   power     leakage (decap cells)     IR drop, VDD   supply EM, worst
=====================  ========  ========================  =============  =====================
peak, typical          41.78 mW  0.063 mW (0.054 mW)       0.088%         0.527
peak, fast corner      53.00 mW  0.221 mW (0.199 mW)       0.089%         0.560
peak, slow, 125 C      34.57 mW  0.060 mW (0.013 mW)       0.090%         0.495
BIST pass 0            18.74 mW  0.063 mW (0.054 mW)       0.047%         0.416
=====================  ========  ========================  =============  =====================

Each supply EM check passed its 1,538,256 items, and each IR report its 6 lines. In release 1.0.1
the BIST case's worst ratio was 0.302; its worst is now inside a decap cell's own Metal1 supply
shape, which joins the rail and carries part of its current.

``leakage_125c: 2 passed, 0 failed``, with 39.37 mA as the largest core current at 125 C
against 39.27 mA at the fast corner. The decap cells' gate leakage raises the standard cells'
factor from the 1.08 V to the 1.35 V view to 2.344 (1.585 in release 1.0.1), and the room left
is 101 times the estimate for the IR target and 317 times for supply EM.

Clock trees
-----------

``make clock-tree-report`` on the ECO database with the flow's parasitics, and the power of this
run::

    clock     mode   corner  sinks  ins min  ins max   skew levels   buf/inv  gates  muxes
    clk       func   slow     3545    1.961    2.721  0.760     10    1143/0     94      0
    tdm_bclk  func   slow      485    1.549    1.679  0.130      8     182/0     13      1
    spi_sclk  func   slow      301    1.403    1.460  0.057      7      55/0      0      1
    clk       func   fast     3545    0.825    1.101  0.276     10    1143/0     94      0
    tdm_bclk  func   fast      485    0.614    0.668  0.054      8     182/0     13      1
    spi_sclk  func   fast      301    0.568    0.624  0.056      7      55/0      0      1
    clk       shift  slow     4331    1.961    2.721  0.760     10    1378/0    107      2
    clk       shift  fast     4331    0.801    1.101  0.300     10    1378/0    107      2
    clk       mbist  slow     3545    1.961    2.721  0.760     10    1143/0     94      0
    tdm_bclk  mbist  slow      485    1.549    1.679  0.130      8     182/0     13      1
    spi_sclk  mbist  slow      301    1.403    1.460  0.057      7      55/0      0      1
    clk       mbist  fast     3545    0.825    1.101  0.276     10    1143/0     94      0
    tdm_bclk  mbist  fast      485    0.614    0.668  0.054      8     182/0     13      1
    spi_sclk  mbist  fast      301    0.568    0.624  0.056      7      55/0      0      1
    note: 98 register clock pins have no clock in func at slow
    note: 98 register clock pins have no clock in func at fast
    note: 98 register clock pins have no clock in shift at slow
    note: 98 register clock pins have no clock in shift at fast
    note: 98 register clock pins have no clock in mbist at slow
    note: 98 register clock pins have no clock in mbist at fast
    clock      cells  power mW  share %
    clk         1238     4.495    10.76
    tdm_bclk     197     0.059     0.14
    spi_sclk      57     0.000     0.00
    clocks      1492     4.554    10.90
    all       130437    41.776   100.00
    spi_sclk does not toggle in the workload: its cells have leakage alone.
    Sign-off's clock group: 1492 instances, this report's networks 1492, only here 0, only in sign-off's group 0

Worst paths
-----------

``make worst-paths`` lists the ten worst setup endpoints at the slow corner and the ten worst hold
endpoints at the fast corner of each mode, with the start, end and slack of this run's
``timing/MODE/CORNER/sta.tsv`` and the depth, delays and limiter of our own path report on the
same database, whose slack differs from sign-off's by at most 0.003 ns. Names are shortened
(``u_core.`` and the flop suffixes left out), and times are in ns. The mbist rows equal the func
rows, since the mbist constraints are the functional ones::

    func: setup at slow_1p08V_125C
    rank group  startpoint                                     endpoint                                             slack depth   cell   wire   skew  limiter
    1    clk    u_mem.u_xgroup.bank_d2[0]/Q                    u_mem.u_xmem_0.u_sram/A_DIN[37]                      0.364    24  8.396  0.304 -0.219  cell delay
    2    clk    u_mem.u_xgroup.bank_d2[0]/Q                    u_mem.u_xmem_1.u_sram/A_DIN[37]                      0.366    24  8.396  0.303 -0.219  cell delay
    3    clk    u_mem.u_xgroup.bank_d2[0]/Q                    u_mem.u_ymem_2.u_sram/A_DIN[47]                      0.517    21  7.833  0.389 -0.356  cell delay
    4    clk    u_cpu.u_mac0.wdata[21]/Q                       u_mem.u_xmem_3.u_sram/A_DIN[21]                      0.518    14  7.959  0.452 -0.050  cell delay
    5    clk    u_mem.u_xgroup.bank_d2[0]/Q                    u_mem.u_ymem_3.u_sram/A_DIN[47]                      0.519    21  7.833  0.385 -0.357  cell delay
    6    clk    u_cpu.u_mac1.wdata[11]/Q                       u_mem.u_xmem_0.u_sram/A_DIN[11]                      0.521    16  8.118  0.382 -0.095  cell delay
    7    clk    u_cpu.u_mac1.wdata[17]/Q                       u_mem.u_xmem_3.u_sram/A_DIN[17]                      0.522    15  7.949  0.346 -0.166  cell delay
    8    clk    u_mem.u_ygroup.bank_d2[1]/Q                    u_mem.u_xmem_3.u_sram/A_DIN[41]                      0.522    13  8.033  0.381 -0.068  cell delay
    9    clk    u_cpu.u_mac1.wdata[11]/Q                       u_mem.u_xmem_1.u_sram/A_DIN[11]                      0.523    16  8.118  0.382 -0.095  cell delay
    10   clk    u_mem.u_xmem_0.read_data[1]/Q                  u_cpu.u_lsu0.u_agu.g_reg[3].addr_q[1]/D              0.535    15  6.767  0.364 -0.201  cell delay

    func: hold at fast_1p32V_m40C
    rank group  startpoint                                     endpoint                                             slack depth   cell   wire   skew  limiter
    1    clk    u_cpu.u_regfile/gen_entry[19].stored[7]/Q      u_cpu.u_regfile/gen_entry[1].stored[7]/SCD           0.082     0  0.142  0.001 +0.161  skew
    2    clk    u_cpu.u_regfile/gen_entry[19].stored[8]/Q      u_cpu.u_regfile/gen_entry[1].stored[20]/SCD          0.088     0  0.145  0.001 +0.162  skew
    3    clk    u_cpu.u_regfile/gen_entry[15].stored[23]/Q     u_cpu.u_regfile/gen_entry[9].stored[15]/SCD          0.095     0  0.142  0.001 +0.142  skew
    4    clk    u_cpu.u_regfile/gen_entry[15].stored[0]/Q      u_cpu.u_regfile/gen_entry[9].stored[0]/SCD           0.098     0  0.140  0.001 +0.137  cell delay
    5    clk    u_cpu.u_regfile/gen_entry[5].stored[16]/Q      u_cpu.u_regfile/gen_entry[11].stored[10]/SCD         0.102     0  0.138  0.000 +0.111  cell delay
    6    clk    u_cpu.u_regfile/gen_entry[19].stored[4]/Q      u_cpu.u_regfile/gen_entry[9].stored[3]/SCD           0.105     1  0.176  0.001 +0.142  cell delay
    7    clk    u_cpu.u_regfile/gen_entry[10].stored[22]/Q     u_cpu.u_mac1.operand_b[9]/SCD                        0.106     0  0.147  0.001 +0.148  skew
    8    clk    u_cpu.u_regfile/gen_entry[19].stored[15]/Q     u_cpu.u_regfile/gen_entry[15].stored[15]/SCD         0.108     0  0.138  0.001 +0.105  cell delay
    9    clk    u_cpu.u_regfile/gen_entry[10].stored[6]/Q      u_cpu.u_mac1.operand_b[3]/SCD                        0.108     0  0.148  0.001 +0.147  cell delay
    10   clk    u_cpu.u_regfile/gen_entry[16].stored[11]/Q     u_cpu.u_regfile/gen_entry[2].stored[20]/SCD          0.110     0  0.144  0.001 +0.139  cell delay

    shift: setup at slow_1p08V_125C
    rank group  startpoint                                     endpoint                                             slack depth   cell   wire   skew  limiter
    1    clk    spi_cs_n                                       spi_miso                                             0.799     4  6.929  0.022 +0.000  cell delay
    2    clk    scan_en                                        u_cpu.u_regfile/gen_entry[19].stored[6]/SCE         10.138    24 14.950  0.458 +2.186  cell delay
    3    clk    scan_en                                        u_cpu.u_regfile/gen_entry[17].stored[6]/SCE         10.375    24 14.950  0.458 +2.409  cell delay
    4    clk    scan_en                                        u_cpu.u_regfile/gen_entry[3].stored[9]/SCE          10.387    24 14.950  0.459 +2.417  cell delay
    5    clk    scan_en                                        u_cpu.u_regfile/gen_entry[3].stored[3]/SCE          10.387    24 14.950  0.459 +2.417  cell delay
    6    clk    scan_en                                        u_cpu.u_regfile/gen_entry[19].stored[2]/SCE         10.423    23 14.667  0.454 +2.187  cell delay
    7    clk    scan_en                                        u_cpu.u_regfile/gen_entry[19].stored[4]/SCE         10.424    23 14.667  0.454 +2.187  cell delay
    8    clk    scan_en                                        u_cpu.u_regfile/gen_entry[9].stored[3]/SCE          10.437    23 14.667  0.453 +2.188  cell delay
    9    clk    scan_en                                        u_cpu.u_regfile/gen_entry[15].stored[5]/SCE         10.670    22 14.382  0.451 +2.137  cell delay
    10   clk    scan_en                                        u_cpu.u_regfile/gen_entry[17].stored[23]/SCE        10.684    23 14.667  0.455 +2.439  cell delay

    shift: hold at fast_1p32V_m40C
    rank group  startpoint                                     endpoint                                             slack depth   cell   wire   skew  limiter
    1    clk    u_cpu.u_regfile/gen_entry[19].stored[7]/Q      u_cpu.u_regfile/gen_entry[1].stored[7]/SCD           0.082     0  0.142  0.001 +0.161  skew
    2    clk    u_cpu.u_regfile/gen_entry[19].stored[8]/Q      u_cpu.u_regfile/gen_entry[1].stored[20]/SCD          0.088     0  0.145  0.001 +0.162  skew
    3    clk    u_cpu.u_regfile/gen_entry[15].stored[23]/Q     u_cpu.u_regfile/gen_entry[9].stored[15]/SCD          0.095     0  0.142  0.001 +0.142  skew
    4    clk    u_cpu.u_regfile/gen_entry[15].stored[0]/Q      u_cpu.u_regfile/gen_entry[9].stored[0]/SCD           0.098     0  0.140  0.001 +0.137  cell delay
    5    clk    u_cpu.u_regfile/gen_entry[5].stored[16]/Q      u_cpu.u_regfile/gen_entry[11].stored[10]/SCD         0.102     0  0.138  0.000 +0.111  cell delay
    6    clk    u_cpu.u_regfile/gen_entry[19].stored[4]/Q      u_cpu.u_regfile/gen_entry[9].stored[3]/SCD           0.105     1  0.176  0.001 +0.142  cell delay
    7    clk    u_cpu.u_regfile/gen_entry[10].stored[22]/Q     u_cpu.u_mac1.operand_b[9]/SCD                        0.106     0  0.147  0.001 +0.148  skew
    8    clk    u_cpu.u_regfile/gen_entry[19].stored[15]/Q     u_cpu.u_regfile/gen_entry[15].stored[15]/SCD         0.108     0  0.138  0.001 +0.105  cell delay
    9    clk    u_cpu.u_regfile/gen_entry[10].stored[6]/Q      u_cpu.u_mac1.operand_b[3]/SCD                        0.108     0  0.148  0.001 +0.147  cell delay
    10   clk    u_cpu.u_regfile/gen_entry[16].stored[11]/Q     u_cpu.u_regfile/gen_entry[2].stored[20]/SCD          0.110     0  0.144  0.001 +0.139  cell delay

Every setup path of the ten is limited by cell delay, and every hold path is a hop from a flop's
Q to the next flop's scan input, limited by the capture clock's later arrival or by the flop's
own clock to output. The worst setup group is clk in func and mbist, with the data banks' write
data (``A_DIN``) and the AGU address registers at the end of paths from the bank groups' load
data and the MAC write-back through the register file's bypass. Its paths have 13 to 24 cells
and 6.8 to 8.4 ns of cell delay, and a few stages take most of it. On the worst path a
two-input AOI of the smallest size drives 0.145 pF of load data bus in 1.47 ns and the NAND
behind it 0.87 ns, and on the MAC paths three single-strength buffers in a row, left by the
repair, take 0.63 to 0.75 ns each on 0.12 to 0.13 pF. The next step to gain 0.5 ns on this group
would be an ECO that removes those chains of the smallest buffers on the write-back and load
data nets, as the clock tree stage already does on other nets, and lets repair size one strong
driver for each long net: a larger AOI and a buffer of 4 or 8 on the load data bus, and a single
buffer of 8 in place of three of 1 on each MAC write-back net. We estimate that this takes
about 1 ns out of each of these paths, which has not been tried. The ECO already frees the
sites of decap and fill cells for new and larger cells. Skew costs these paths only 0.05 to 0.36 ns, and hold at the fast corner
(+0.082 ns) leaves no room to borrow it.

test_mode path
--------------

``make test-mode-path`` on the ECO database at the slow corner::

    test_mode to last reset pin: 11.840 ns at the slow corner (u_core.u_spi.shift[125]$_DFF_PP0_/RESET_B)
    with the late derate of constraints/board.sdc: 12.432 ns (u_core.u_spi.shift[125]$_DFF_PP0_/RESET_B)

    pin                                              cell           arrival ns
    u_core.u_clkrst.u_spi_clock_mux.u_cell/S         sg13g2_mux2_2       4.556
    u_core.u_clkrst.u_tdm_clock_mux.u_cell/S         sg13g2_mux2_2       2.731
    kind                                   pins longest ns
    RESET_B of sg13g2_sdfrbpq_1            4072      11.84
    RESET_B of sg13g2_sdfrbpq_2              89      10.24
    SET_B of sg13g2_sdfbbp_1                  1      3.689
    output port                              12     11.444

The 40 ns that the integration notes ask on each side of a change of ``test_mode`` cover the
20 ns of ``rst_n`` and this path with its derate.

Not run here: a metal-only fix with the spares, which is the next job, and a fast-process corner
at 125 C, which the kit does not have.
