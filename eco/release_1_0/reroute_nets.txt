# Nets that the route repair stage (flow/route_check.tcl) routes again from
# fresh guides after the timing ECO. One net a line, then the finding.
net11839 open on V1 at the fetch read skid slice 13 gate's CLK pin (94.905 184.833 um), sign-off lvs and parasitics checks on the final database of commit a3cb2be
u_walker.g_entry_slice\[2\].gated_clk M6 spacing 64 nm to the 96 nm wide wire of core_clk_h4_3_3_3_net at 123.056 91.744 um, sign-off routing check on the final database of commit a3cb2be
