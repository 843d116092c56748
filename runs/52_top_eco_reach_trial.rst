Top ECO with the rerouted nets' neighbours left as routed wires
===============================================================

After sign-off run 50 found corner-spacing and end-of-line markers in the box where run 47's ECO rerouted its
nets beside held (special) wires, the ECO was run again on a copy of run 47's build folder, with a reach margin:
every net with a wire shape within 0.2 um of a rerouted net's guides stays a routed wire of its net, which the
router holds to all its rules, and only the rest are held as special wiring. Nothing of it went into a build.

A first start stopped after the first iteration with the router's connectivity check on five fabric outputs
that had been left routed (`Error: checkConnectivity break, net fabric_block[1887]`, "1 pin not visited",
DRT-0206), so nets on a port are now held in any case. The second start::

    ECO nets rerouted: 10
    ECO nets released near changed cells: 121 within 0.5 um
    ECO nets left routed within the reroute's reach: 3110 within 0.2 um of its guides
    ECO nets held: 28147, with 430162 shapes as fixed special wiring
    [INFO DRT-0199]   Number of violations = 807.
    [INFO DRT-0199]   Number of violations = 333.
    [ERROR DRT-1231] Pin u_fabric_bus.g_station_north\[30\].station_block\[26\]$_DFF_P_/SE does not have access point

Each iteration took about 3.5 minutes at twelve threads, against about a minute with every other wire held (run
47), and the route stopped in its third on an untouched scan enable pin. The stage keeps the option (the reach
margin of `eco_reroute`, 0 by default) but the top does not use it; the next step is to release the nets that
DRT-1231 names and start again, or to reroute only the nets that the router's own check names after a held-wire
pass.
