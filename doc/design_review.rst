Plan review
===========

Each row is a fault in the plan that a failing case could show, the fix now in the
specification, and the test or run that covers it. R1 to R16 come from the review of the plan
before design work, S1 to S6 from failing cases found later against the specification, E1
to E5 from the review of the release 1.2 plan, P1 to P5 from the review of the release 1.3
plan, Q1 to Q5 from the review of the release 1.4 plan, and V1 to V5 from the review of the
release 1.5 plan.
Bench runs are named by their plusargs (``test=...``), and flow runs by their stage. The status
column says what has been run so far.

Review of the plan
------------------

==== ======== ===================================================== ============================================= ============================================== ==========
id   severity failing case                                          fix                                           covered by                                     status
==== ======== ===================================================== ============================================= ============================================== ==========
R1   serious  Taps split over two MACs read out as sat(acc0) +      RDS adds MAC1's accumulator at 57 bits, then  bench ``test=mac`` (halves of +1.62 and        see verification
              sat(acc1): +1.62 and -1.26 give about 0 instead of    rounds and saturates once                     -1.26, tie rounding); ``test=workload``
              0.36, and two halves of 2^-24 round to 0
R2   serious  Exponent detect and normalize saw only 24-bit         EXPA and NORM take any accumulator of either   bench ``test=mac`` (+3.25, 2^-30, NORM and     see verification
              registers, so +3.25 clipped and 2^-30 read as 0       MAC; NORM wins over a MAC in the same bundle   a MAC on one accumulator)
R3   serious  SPI frame reset released by the first frame's clock   frame logic reset by chip reset or spi_cs_n   bench ``test=spi`` (first frame after rst_n);  see verification
              loses the first boot write (0x02 decodes as 0x08)     high, released when spi_cs_n falls             recovery check on the release
R4   serious  BIST started over live fetch and SPI traffic, and     start only in core reset; BIST holds the core  bench ``test=bist``; wrapper assertion on the   see verification
              against the SRAM enable rule around A_BIST_EN         in reset, refuses SPI memory access, and       enable rule; BIST on the final netlist
                                                                    guards each A_BIST_EN edge
R5   serious  After a halt and an SPI read of word 0x1FF, the       bundle register has a valid bit cleared by     bench ``test=halt``; four-state reset          see verification
              resumed core executes 0x1FF; SRAM holds X at power-up core reset, halt and SPI program access         simulation
R6   serious  Scanned GPIO direction and reset bits fight the       test_mode forces the scan pins' directions,    scan shift simulation through every chain;     see runs
              tester and clear 2,000 flops in mid-shift             and only rst_n resets                          bench ``test=gpio`` (forcing)
R7   serious  Two X/Y columns and a spine need 1,643 um of a        MACs, register file and bypass in a           floorplan check of region sizes; local         see runs
              1,640 um core                                         full-width band above the columns             density at the first placement
R8   serious  50 um pin channels face 532 SRAM pins and fail        80 um channels between mirrored pairs          global route overflow at the channels and the  see runs
              global route                                                                                         congestion map
R9   serious  The I/O row overlapped the core: no room for the      die about 2,400 um square with the I/O row     DRC with seal ring and fill; floorplan check   see runs
              seal ring                                             140 um inside its edge                         of ring and pad positions
R10  minor    A one-bundle DO body runs once and leaves a stale     DO has two delay slots, count zero skips,      bench ``test=sequencer``                       see verification
              stack entry                                           every active level is compared
R11  minor    A gated idle ALU replays its last write over a        valid and write-enable flops are never gated  bench ``test=bypass``                          see verification
              load to the same register
R12  minor    TDM reset after the first bit of 0xFFFFFF sends       serializers finish the slot, then send zeros; bench ``test=resets`` (TDM reset in mid-slot,  see verification
              0x800000, a full-scale step; a reset asserted between TDM_RESET enters tdm_bclk through a two-flop  and at eight phases against a fetch); ``make
              the captures of one tdm_bclk edge cuts a fetched word synchronizer and acts at the second edge      tdm-reset-edge`` and its bad input
R13  minor    An aborted SPI read leaves stale data that a later    a new request replaces held data, spi_cs_n     bench ``test=spi`` (aborted read, then read)   see verification
              read returns                                          high drops it
R14  minor    SRAM supply vias sized for EM only drop 2.8 mV in a   at least 200 Via4 and 56 TopVia1 cuts per net  IR report and the EM script per macro          see runs
              single Via4                                           on a 512x64 macro                              connection
R15  minor    Pad 49 sat 64 um east of the clock channel            pad 49 centred on the channel by filler        floorplan check                                see runs
                                                                    widths, order unchanged
R16  minor    March C- on four X banks at once draws 19 mA in one   one bank of each data group and one program    IR and EM at BIST activity for the south       see runs
              corner                                                macro per pass                                 corners
==== ======== ===================================================== ============================================= ============================================== ==========

The rows marked "see runs" were last run on the layout of release 1.1 (runs 29 to 32 of the
run table, ``full-9`` and its BIST case ``bist-6``). The scan shift simulation with a capture
cycle passed through all six chains of the ECO netlist (R6, S4), global route ended without
overflow (R8; 3,260 gcell edges exceed the capacity less the held-back share, and all of them
have free tracks), DRC with seal ring and fill found no
counted marker and the floorplan check passed (R7, R9, R15), the supply EM check passed per SRAM
via array at the peak workload and at BIST pass 0 (R14, R16), and sign-off timing passed in the
``shift`` mode at every corner (S4).

Later cases
-----------

==== ======== ===================================================== ============================================= ============================================== ==========
id   severity failing case                                          fix                                           covered by                                     status
==== ======== ===================================================== ============================================= ============================================== ==========
S1   serious  A halt between bundles of a one-bundle FIR loop loses halts are accepted only at WAIT or HALT, with bench ``test=halt`` (halt and resume of a      see verification
              pair n-2 and counts n-1 twice, and a discarded fetch  no delay slot or loop end in flight; resume    running loop against an uninterrupted run)
              may already have decremented the loop count           refetches in program order
S2   serious  A zero-count inner loop sharing its end with an       the skip applies the enclosing levels' end     bench ``test=sequencer`` (outer count 3,       see verification
              outer loop never presents the end address, so the     compare to the skipped end address             inner count 0, one end)
              outer body runs once and its level stays active
S3   serious  rst_n released while spi_cs_n is low starts decoding  after rst_n the frame logic waits until        bench ``test=resets`` (rst_n pulsed during a   see verification
              in mid-frame, and a false memory write can land       spi_cs_n has been high                         long SPI write)
S4   serious  Capture between the merged TDM, SPI and clk domains   the shift mode times test_mode = 1 with        timing in the ``shift`` mode; scan simulation  see runs
              is timed in no mode, so hold can fail by about 0.6 ns scan_en free and no asynchronous groups        with a capture cycle
S5   serious  No rule for late TDM words: channels can slip a slot  each slot sends only its own channels, late   bench ``test=tdm`` (pauses of a forwarding     see verification
              for good, or the head blocks and the FIFO overflows;  words are dropped, missing ones sent as zero, program at ten phases), ``test=tx_underrun``
              judged by channel alone, a waiting word looks early   with sticky flags; each word's window is      (words pushed inside a fetch window) and
              again and a paused or restarted forwarding program    fixed when it is counted                      ``test=resets`` (core resets at ten phases);
              locks the stream                                                                                    release 1.5's rule is a fault of the sign-off
                                                                                                                  configuration
S6   serious  The transmitter decides on the stale word at an empty an action that finds the FIFO empty pops      bench ``test=tx_underrun`` of release 1.2;     see runs
              FIFO's read side, so a word pushed late for the       nothing, raises TX_UNDERRUN and keeps its      in the sources since, with release 1.1's rule
              waiting lane or the next lane is dropped as late, and lane, whatever the stale word holds (release   as a sign-off fault and the held edge in
              which lane gets the first word after an underrun      1.2, a metal-only ECO; now in the sources)     ``make tx-underrun-bench``
              depends on the write pointer's crossing, which can
              take one more edge in silicon than in simulation
==== ======== ===================================================== ============================================= ============================================== ==========

Review of the release 1.2 plan
------------------------------

==== ======== ===================================================== ============================================= ============================================== ==========
id   severity failing case                                          fix                                           covered by                                     status
==== ======== ===================================================== ============================================= ============================================== ==========
E1   minor    A deadline test one whole bit clock late contradicts  the deadline stated per lane from the third   bench ``test=tx_underrun`` (pushes half a bit  see runs
              the interface document, because only a push inside    edge after the push, with the setup-window    clock either side of the deadline, and the
              the first synchronizer stage's setup window takes the case named                                    held first stage as a bench-only force)
              extra edge
E2   serious  The spare check fails on the ECO layout by            the ECO writes its list of used spares, which spare check on the ECO layout, and once with a see runs
              construction, and it counts a cluster as complete     the spare check reads, and a cluster counts   used spare left off the list
              after its only cell of a kind is used                 as complete only while it keeps an unused
                                                                    cell of each kind
E3   serious  The new rule sends a word for lane L+k only if it is  the cost stated in the interface document,    bench ``test=tx_underrun`` (a word counted at  see runs
              counted by action 8-k, where release 1.1 sent the     with the old rule kept as an erratum of       action 8-k and one action later, and the
              interface document's own example                      release 1.1                                   document's example)
E4   minor    An empty window from its start, and a word counted    every test case built so that its outcome     release 1.2's test failing on release 1.1's    see runs
              after the last action, give the same outcome at the   differs between the rules, or marked where it RTL, and release 1.1's test failing on the
              ports under both rules, so those cases prove nothing  does not                                      patched RTL
              on their own
E5   minor    Writing hashes through temporary files does not stop  a lock on the build folder around the stage   cold and warm starts of two runs together      see runs
              two cold runs from building the same stages           chain
==== ======== ===================================================== ============================================= ============================================== ==========

Review of the release 1.3 plan
------------------------------

==== ======== ===================================================== ============================================= ============================================== ==========
id   severity failing case                                          fix                                           covered by                                     status
==== ======== ===================================================== ============================================= ============================================== ==========
P1   serious  The setup goal would be judged on the worst of every  goals on the per-mode figures: func and mbist the five ``[[goal]]`` rows of the sign-off     see runs
              mode, which shift's pad path from spi_cs_n to         at the slow corner at least +0.85 ns, shift   configuration, judged by the release run's
              spi_miso sets near +0.8 ns by the tester's budgets    at least +0.78 ns, with hold and power goals  ``goals`` check (record 27)
              and the 10 pF load, so a goal of +0.85 ns fails       beside them
              whatever the clk paths reach
P2   serious  In shift, clk reaches the TDM and SPI sinks through   the mux-fed sinks judged against clk's own    the clock branch report's shift sessions, with see runs
              the test clock muxes, which the tree builder never    sinks in shift once the trees are built; the  each test clock mux's branches (record 27)
              balances, since the trees are built with func's       rebuilt tree (register file region open,
              constraints alone                                     trunks priced on Metal3 and Metal4) brings
                                                                    them inside clk's own range, so no delay is
                                                                    added
P3   serious  Once the rule is in the sources, the ECO's patches no the ECO and its checks leave main's make and  ``make tx-underrun-bench`` and its bad input,  see runs
              longer apply, so the ECO bench, its spare check,      build from release 1.2's commit; the held     the ``faults`` check, run 38 (release 1.2
              guard, wires, picture, mask list and race runs fail   edge is a check of the sources; release 1.1's still builds), the release run's own checks
              ``make signoff``                                      rule is a fault that the bench must catch
P4   minor    An unused antenna diode's input pin fails the spare   each cluster's diode tied on a tie-low of its ``make check-spares`` and its three bad        see runs
              check, the clusters' tie-lows are full, and only one  own; two clusters seeded at the transmitter,  inputs: the cluster that alone serves the most
              cluster is seeded at the transmitter                  and the check requires both                   cells, a transmitter cluster, and a diode
                                                                                                                  taken off its tie net
P5   serious  Repair margins below the goals: hold repaired with    each stage's margins set from the goal plus   the stage figures against the goals, and the   see runs
              0.05 ns against a goal of +0.08 ns, setup with 0.5    the offset measured between that stage and    release run (record 27)
              ns, which left +0.364 ns at sign-off                  sign-off, with timing recorded at each stage
==== ======== ===================================================== ============================================= ============================================== ==========

Review of the release 1.4 plan
------------------------------

==== ======== ===================================================== ============================================= ============================================== ==========
id   severity failing case                                          fix                                           covered by                                     status
==== ======== ===================================================== ============================================= ============================================== ==========
Q1   serious  The mended ``tb/test_gpio.sv`` would differ from the  the one file taken out of the lock, every     ``lock`` in CI and in the release run          see runs
              locked copy, so the lock check would fail in CI and   other bench file still locked                 (record 28)
              in the release run
Q2   serious  Comparing a pin with its pad cell's input, or forcing the check in the bench samples both pulls     ``make gpio-netlist-check`` (the forced case   see runs
              an output enable from the bench, reaches into the     within one clk high phase and reads the pins  fails on gpio[7] alone, release 1.3's test
              design, and Verilator keeps no drive strength         alone; the forced pad is a module of          fails, the mended one passes) and the
                                                                    ``tests/`` bound only by that target          ``[[fault]]`` that leaves gpio[9] undriven
Q3   serious  A glitch on scan_en at a clock gate's SCE opens the   scan_en judged by the noise estimate like the ``make noise-report`` on the release run,      see runs
              gate for a cycle while clk is low, for example a      resets, and given a tree of strong cells from with the SCE pins' thresholds simulated in
              register file entry written with whatever is on the   its pad                                       ngspice (record 28)
              write port
Q4   minor    The router's warning names only its worst net, and a  the victims come from the project's own       ``make noise-report``; ``make                  see runs
              count parsed outside ``tools/`` breaks the tools      estimate; the count is written by a recipe in crosstalk-warnings`` and the stage figures
              rule                                                  ``tools/`` to a plain file                    (record 28)
Q5   serious  The leaf balancing reads func alone, so shift's       the balancing judges func and shift at both   the clock tree report on the release run, and  see runs
              mux-fed sinks could break the fast-corner skew        corners, delays the test clock muxes' clk     ``make clock-leaves-bad-input`` (no
              unseen, and its only move, a smaller leaf buffer,     legs, and asks the noise estimate before it   thresholds, a wrong cell)
              weakens the driver that holds a clock net             weakens a leaf
==== ======== ===================================================== ============================================= ============================================== ==========

Review of the release 1.5 plan
------------------------------

==== ======== ===================================================== ============================================= ============================================== ==========
id   severity failing case                                          fix                                           covered by                                     status
==== ======== ===================================================== ============================================= ============================================== ==========
V1   serious  A root delay sized to the 0.08 ns goal falls below    the chain grows until shift hold from the pad ``grow_root_delay`` in the clock tree stage    see runs
              the ECO's 0.1 ns hold margin once routed, so the ECO  is 0.3 ns, the tree walk passes through delay and in both ECO rounds (its log lines), and
              puts delay cells back on the leaves; the walk that    cells, the chain is made after the old        the area report's hold rows on the release
              keeps the trees stops at a delay cell, and the        buffers are flattened, and the leaf nets are  run (record 29)
              flattening of the old buffers strips one              kept as built
V2   serious  Trees built before routing cannot know their          a rule from release 1.4's extracted tree nets ``make static-tree-rule`` (regenerates the     see runs
              coupling, and once kept as built the ECO cannot       builds them, and the first ECO round enlarges table from the rebuilt release 1.4), ``make
              enlarge them                                          the listed drivers of nets that still fail    tree-drivers-bad-input`` and ``make
                                                                                                                  noise-report`` on the release run
V3   serious  Sizing by our estimate alone could bring back the     each tree net is judged by both; the router's ``make crosstalk-warnings`` (the ECO count     see runs
              router's flags at the ECO, since the two models       named nets are enlarged one session at a time from a session of its own), record 29's
              disagree                                                                                            attempts
V4   serious  The estimate judged scan_en and test_mode held low    both levels, with the drive and thresholds of ``make noise-report`` and its fourth bad       see runs
              only, so smaller cells there would go unjudged at the the level that each net holds; the rule takes input (no high-level SCE rows)
              level held through every shift                        the worse
V5   minor    Sign-off judges the ECO database and the ECO rounds   the area report has a column for each of the  ``make area-report`` (totals equal to the      see runs
              add cells, so a report on the final database could    final, first-ECO and ECO databases, and holds sign-off placement runs' cell_area_um2) and
              not total to ``cell_area_um2``                        the ECO total against a sign-off run          ``make area-report-bad-input``
==== ======== ===================================================== ============================================= ============================================== ==========
