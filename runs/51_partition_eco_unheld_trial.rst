ECO reroute with no held wire, tried on the routed partition
============================================================

The trial of run 49 (ten delay buffers on run 46's routed partition, release margin 0) was run once more with
`TRIAL_HOLD_WIRES=0`, at twelve threads, after sign-off run 50 had found corner-spacing and end-of-line markers
beside the top ECO's rerouted wires. With no wire held, every untouched net stays a routed wire of its own net,
held by the router to all of its rules, and the router may move it::

    ECO nets rerouted: 20
    ECO nets held: none, every other wire stays a routed wire of its net
    [INFO DRT-0199]   Number of violations = 279.
    [INFO DRT-0199]   Number of violations = 238.

Each iteration swept the whole partition, about three minutes at twelve threads, against 740 s for the whole
held-wire reroute at three threads (run 49), and the count fell slowly. The run was stopped by hand in its
third iteration to free the cores for the top; it wrote nothing. At the top, 12 times the partition's nets,
such a reroute would not end within the stage's time.

The ECO stage therefore keeps the held wires. Leaving only the nets within reach of the rerouted nets' guides
as routed wires was tried at the top next (run 52).
