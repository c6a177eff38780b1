# Wire resistance and capacitance per corner for estimated parasitics
#
# The technology LEF gives about half the capacitance that the kit's extraction rules find, so
# estimates missed the extracted clock latency by 1.3 ns at ss. Resistance is the extraction
# rules' value at minimum width (max rules for ss, min rules for ff), in kohm/um. Capacitance,
# in pF/um, keeps the usual sky130hd ratios between the layers, scaled so that the routed
# block's total matches its extraction (0.185 fF/um at ss, 0.153 at ff).
foreach {corner layer resistance capacitance} {
    ss li1  0.0909828   1.631e-4
    ss met1 0.00166468  1.875e-4
    ss met2 0.00166468  1.482e-4
    ss met3 0.000232242 2.339e-4
    ss met4 0.000232242 1.612e-4
    ff li1  0.0511443   1.349e-4
    ff met1 0.00093671  1.551e-4
    ff met2 0.00093671  1.226e-4
    ff met3 0.000126988 1.935e-4
    ff met4 0.000126988 1.333e-4
} {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
}
