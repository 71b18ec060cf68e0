Release layout: clock gate slew and the aim of the repair after routing
======================================================================

The release layout combines run 19's repair settings with run 20's grid.
Its first build (commit ``1888564``) met setup at sign-off's slow corner by
+0.35 ps and static drop at 2.33% and 2.70%, but two of our own checks
failed on it, and each needed a change in the repair after routing. Both
whole sign-off runs started on the way were stopped once the fault was
known. Their passing checks are not counted for the release.

Clock gate slew
---------------

The hand-off clock check found 76.6 ps of slew at the slow corner on the
input of ``clkbuf_0__027833_``, behind bank 10's clock gate (ICGx1), against
60 ps. The repair after routing had grown that buffer from BUFx10 to BUFx12f
for its own slow net, which loaded the gate's output, and the step could grow
buffers but not gates::

    route_eco: u_arena.g_bank\[10\].u_bank.u_clock_gate.u_icg (ICGx1_ASAP7_75t_R) drives 76.6 ps and cannot grow

Clock gates now take the next ICG size in the same loop. On the same routed
database the worst clock slew fell to 56.5 ps at the slow corner, 50.6 ps at
typical and 48.6 ps at fast, in both modes, and setup stayed at +5.1 ps in
the repair's own timing (commit ``0f3a155``).

Aim of the setup repair
-----------------------

CI's flow check on that commit then failed on an output::

    check_flow: FAIL func slow: setup slack -5.7 ps at l1_req_addr[19]

The repair aimed 5 ps past zero and read +5.1 ps at its worst end, so its
own timing, with both corners loaded, put this output about 11 ps better
than the flow's check of the slow corner alone. The path runs from
``u_spill_fill.l1_req_addr[19]`` through four repeaters to the north edge,
with 60 to 85 ps stages on the long wires. The aim is now 15 ps. On the same
routed database the repair read +11.6 ps, and the flow's check +8.5 ps at
the slow corner (``u_spill_fill.link_reads[4]``) with hold +12.3 ps at the
fast corner (commit ``9e5e3b8``).

The output registers of the north link still stand where placement put
them, up to four repeaters from their pins. Moving them beside the pins was
not tried.

==============================  ==============  ==============  ==============
Figure                          ``1888564``     ``0f3a155``     ``9e5e3b8``
==============================  ==============  ==============  ==============
repair's own setup, slow        +5.1 ps         +5.1 ps         +11.6 ps
flow check, setup, slow         n/a             -5.7 ps         +8.5 ps
setup, sign-off, func SS        +0.35 ps        stopped         run 23
worst clock slew, slow          76.6 ps         56.5 ps         56.5 ps
hold, flow check, fast          n/a             +12.3 ps        +12.3 ps
static drop, VDD and VSS        2.33%, 2.70%    n/a             run 23
==============================  ==============  ==============  ==============

The sign-off and drop figures of the first column come from ``signoff run
... --only slack,electrical`` and ``--only ir`` on the same layout built in
another worktree. The hand-off model comparison fails on these layouts at
one port, ``pl_rd_rsp_ready[2]``, where the slow model is 4.2 ps optimistic
against the 2 ps bound (see the integration notes).
