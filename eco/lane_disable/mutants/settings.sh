# Revision 3 is made on the 1 GHz grade of revision 2
earlier=(eco/drain/rtl.patch eco/drain/bench.patch)
period_ns=1.0
