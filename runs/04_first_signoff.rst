First whole sign-off run
========================

``signoff run signoff/valencia_pfa.toml -j 2`` on the routed layout of
commit ``602527a`` (24 Dec, 21:53), rebuilt with ``make final THREADS=8``
on a fresh machine. The flow took 378 s from synthesis to GDS, and setup
after routing was -221.2 ps at the slow corner.

The run was stopped after 96 minutes, with DRC at 42 of 184 windows and the
gate-level bench still building, so that the machine could take the layout
of the new RTL. It peaked at about 25 GB with two jobs. Every other check
had finished:

===========  ========  ===================================================
Check        Result    What it found
===========  ========  ===================================================
lock         PASS      limits file equal to the locked copy
size         PASS
design       PASS      14 of 14
structure    PASS
placement    PASS      4 of 4
equiv        PASS      with ``scan_en`` at 0, scan outputs not compared
grid         PASS      7 of 7
crossings    PASS
lvs          PASS      metal and vias traced to the cells' pins (no LVS deck)
rtl          PASS      119 of 73,053 compare points on 20,000 random cycles
macros       PASS      15 of 15
parasitics   PASS
corners      PASS      11 of 11
bench        OPEN      ordering seed 9 fails (listed)
coverage     ERROR     cannot run while a bench run fails
mutants      ERROR     cannot run while a bench run fails
power, ir    ERROR     ``workload`` named the run without its seed
electrical   FAIL      8 ports meet logic with no buffer
slack        FAIL      setup -210.5 ps (func SS), output setup -50.2 ps,
                       hold -0.96 ps (func and shift FF)
drc          not run   stopped at window 42 of 184
gatesim      not run   stopped while building
===========  ========  ===================================================

The lines behind the failures::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: core_rst_n,
      l1_req_ready, l1_rsp_valid, pl_wr_valid[6], s_axi_awvalid and 3 more
    fail output_setup/func/SS: -0.050208 ns, g_read_port[7].u_port.response_data[31]
      to pl_rd_rsp_data[479]; 28 of 1238 endpoints miss
    fail setup/func/SS: -0.21052 ns, u_spill_fill.arena_data_valid to
      u_arena.g_bank[1].u_bank.bank_data[29]; 5005 of 49158 endpoints miss
    fail hold/func/FF: -0.000962 ns, u_arena.g_bank[12].u_bank.sram_slot[4] to
      u_arena.g_bank[24].u_bank.won_valid/SI

What followed: the power workload now names ``test=workload,seed=1``; the
RTL was changed for the bench failure and the long paths (run 06); the
flow got a post-route repair step with a 10 ps hold margin, because
sign-off read this scan hold 3.2 ps lower than the flow's own check did
(run 05). The port buffers and the output budget of the read ports were
still open when the next whole run started.
