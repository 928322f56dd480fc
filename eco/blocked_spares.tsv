# spares that the ECO's binding passes over, because the router found no access to a pin of theirs
# with every other wire of release 1.2's top held
# cell	pin	found
spare_top_g078_mux2_0	X	no access point for X, shut in by held wiring (first binding of release 1.3)
