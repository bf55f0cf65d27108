Clock trunks for hand-off
=========================

``make check-clock-trunks`` on the ECO DEF of ``full-6`` (layout of run 16). Every clock net
that drives no register or SRAM clock pin is trunk, from the clock pad down to the nets into
the leaf buffers, and carries the rule ``clock_trunk`` at twice the minimum width and spacing.
The check measures each wire segment of those nets against twice its layer's minimum width.
Where the router enters or leaves a pin it narrows the wire to the pin's own width. Those stubs,
within one row height (3.78 um) of a connected cell, are left out and counted::

    clock        nets  segments  judged  length um  least um  needed um layer      narrow
    clk           512      8930    5944   109190.0      0.40       0.40 Metal4          0
    tdm_bclk       61      1037     673    10438.2      0.40       0.40 Metal4          0
    spi_sclk       15       356     252     5765.5      0.40       0.40 Metal3          0

    Pin stubs left out, and the longest of each clock
    clock       stubs longest um layer    net                                          place                                  nearest pin
    clk          2986       4.29 Metal3   clknet_leaf_47__00529_                       (905.09 1560.20) - (909.58 1560.40)    clkbuf_leaf_47__00529_/X
    tdm_bclk      364       4.20 Metal3   clknet_2_1__f__00611_                        (1069.34 762.62) - (1073.74 762.82)    clkbuf_2_1__f__00611_/X
    spi_sclk      104       4.27 Metal3   clknet_4_7__f__00530_                        (1841.71 1736.60) - (1846.18 1736.80)  clkbuf_4_7__f__00530_/X

    clock_trunk_width: 6869 passed, 0 failed, 3454 pin stubs left out

No judged segment is narrower than twice the minimum, and the longest stub left out is 4.29 um
(clk), about a row. The test clock multiplexers put most of the tdm_bclk and spi_sclk trunk
nets under clk as well, so the per-clock counts overlap: the three rows list 588 nets, of which
fewer are distinct. The full report lists every trunk net.

On a copy of the previous layout's DEF in which the trunk rule gives Metal3 a width of 200, the
check failed with 2,458 narrow segments, so it sees a trunk routed below the rule. That bad
input was not repeated on this layout.
