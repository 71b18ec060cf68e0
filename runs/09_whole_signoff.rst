Whole sign-off run on the frozen RTL
====================================

``signoff run signoff/valencia_pfa.toml -j 2`` on the layout of commit
``243bd24`` (frozen RTL, the flow of run 05 with the 45 um tree and before
the port buffers), started 24 Dec 23:42. Two jobs peaked at about 25 GB.
The figures below are from its log at 02:07; DRC was then at window 51 of
184 and the mutant check had not reported, and both were still running when
this record was written.

===========  ========  ======================================================
Check        Result    What it found
===========  ========  ======================================================
rebuilt      PASS      committed power sources equal to the built ones
size         PASS
placement    PASS
structure    PASS
design       PASS
grid         PASS      7 of 7
crossings    PASS
equiv        PASS      with ``scan_en`` at 0
lvs          PASS      metal and vias traced to the cells' pins (no LVS deck)
rtl          PASS
power        PASS      activity from the workload run, no glitch power
parasitics   PASS
corners      PASS
coverage     PASS
macros       PASS      15 of 15
routing      PASS      6 of 6
bench        FAIL      only the stale pending row of the older bench failure
electrical   FAIL      10 ports meet logic with no buffer
slack        FAIL      setup -57.2 ps (func, slow), 610 endpoints; stale hold row
ir           FAIL      5.97% on VDD and 8.88% on VSS, against 3%
gatesim      FAIL      21 of 22: ordering seed 9 on the final netlist, from
                       random start 2
mutants      running
drc          running   window 51 of 184 at 02:07, see below
lock         N/A       run from a second work tree, with no locked copy beside it
===========  ========  ======================================================

The lines behind the failures::

    fail port_buffers: 10 ports meet logic with no buffer or pad between: hit_valid,
      pl_rd_rsp_ready[6], s_axi_araddr[0], s_axi_araddr[6], scan_out[13] and 5 more
    fail setup/func/SS: -0.05721 ns, pl_rd_req_valid[6] to
      g_read_port[6].u_port.u_clock_gate.u_icg/ENA; 610 of 50406 endpoints miss
    fail drop/VDD: 5.9664 % (at most 3), 41.8 mV at u_link_table.g_link[3].u_sram.u_ram (156.65, 17.856)
    fail drop/VSS: 8.8826 % (at most 3), 62.2 mV at u_link_table.g_link[1].u_sram.u_ram (103.21, 17.472)
    fail final/test=ordering,seed=9: fails from seed2: read port 7 tag 16 accepted at
      cycle 2505: wave 11 word 0x017f holds c414665f352a3169, expected one of e26fbb0c26d19e2f

The port buffers and the setup of the port clock gates were the subject of
run 08, whose layout (commit ``aef704e``) passes electrical and misses setup
by 42.8 ps in sign-off's own slack check. Its grid is the same as here.

Static drop. The worst points lie in the south band, around the link-table
macros and the rows under them, between the die edge and the lowest row of
VSS feed points at y = 30.8 um. The mean drop on VSS is 16.0 mV (2.3%), so
the grid is short everywhere, and worst in the band that holds the stack
table's 5,400 flip-flops and the four link-table macros. The grid uses 8.3%
of the M6 tracks and 16.8% of M7, and the rails reach M6 through single-cut
stacks from M2 to M5 every 5.4 um. More M6 width, more M5 straps and cut
arrays under the M6 straps in the south band are the next grid changes to
judge with sign-off's drop check. No grid change was made in this session.

Gate-level bench. The same run passes on the RTL and in the bench on the
synthesized netlist. From another random start the final netlist returns an
older write for wave 11 in the pop-then-push part of the run. An RTL change
tried in run 07 showed a similar lost word in this run, so we list it as a
possible race in the frozen RTL between a write accepted before a push and
the push's spill, not as a bench fault. It stays open.

DRC on the landed layout. Since this run's DRC went slowly on two jobs,
``signoff run signoff/valencia_pfa.toml --only drc -j 6`` was run on the
layout of commit ``aef704e`` (run 08) at 02:16 and passed in 1,232 s::

    PASS  drc          3 of 3 items passed, 1232 s
        note: the deck ran on 184 of the die's 918 windows; --seed draws others
        note: 101160 markers lie in 12 rules that stock blocks break too, and are not judged
