Release 1.0 route repair
========================

These are release 1.0's route repair stage and its list of nets, as they
ran. Main's build and CI do not use them. They run in the flow of commit
01d4080 (release 1.0), as ``flow/route_check.tcl`` and
``flow/reroute_nets.txt``, between the timing ECO and the final stage
(``make final`` there writes ``5_6_route_check.odb``).

The stage routed again, from fresh guides, the nets that sign-off had
found open or too close to a wide clock wire on release 1.0's layout.
Main's layout does not need it. Its clock rule keeps the 72 nm that the
technology LEF asks beside wide wires, and each ECO route fails on any
router violation, marker or net without wires.
