# Wire estimates fitted to the extraction

# Capacitance per um of each signal layer at the slow corner, fitted by least squares to the
# extracted nets of release 1.3's final database (19,893 signal nets over 20 um) over their routed
# lengths (make wire-fit). The platform's values fall 25% short there on nets over 300 um and 40%
# on Metal5, and with them repair left single-strength gates on the long bypass and write data
# nets. The fast corner takes 0.88 / 1.12 of these, as the extraction scales its two corners about
# nominal. Resistance stays the platform's.
foreach {corner scale} {slow 1.0 fast 0.786} {
    foreach {layer resistance capacitance} {
        Metal2 2.53519E-03 2.02E-04
        Metal3 1.54329E-03 1.91E-04
        Metal4 6.31424E-04 1.93E-04
        Metal5 6.84051E-04 1.55E-04
    } {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
}
