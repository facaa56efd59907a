..
   ==========================================================================
   r04_first_full_pass.rst : first routed layout and whole sign-off
   ==========================================================================

=====================================
r04 First full pass to GDS
=====================================

The netlist of r03 was taken through the clock tree, routing and the GDS
merge with the stock tree settings, and the whole sign-off run was made on
it in both modes at SS, TT and FF. Routing ended with no router violation and
setup met everywhere, but the clock tree, shift-mode hold and the drop
missed.

.. code-block:: text

   PASS  placement, size, grid, design, lvs, equiv, parasitics, corners,
         bench, routing, macros, power, coverage, clocks, constrained,
         exceptions, sdc, gatesim, drc
   FAIL  slack   hold/shift/SS: -0.20127 ns, u_regs.held[12] to u_regs.active[12]; 553 of 30969 endpoints
   FAIL  slack   hold/func/FF: -0.001298 ns, u_tag_alloc.u_response.fill_line[100] to g_entry[21].line[8]/SI
   FAIL  ir      drop/VDD: 2.66 % (at most 2.5), 18.6 mV at u_line_cache.u_tag2.u_macro
   FAIL  electrical  port_buffers: cfg_clk, scan_in[12]
   FAIL  crossings   10336 crossings with no [[crossing]] entry
   FAIL  rtl     13 registers differ (u_tag_alloc.free_count): the layout was older than the RTL
   FAIL  structure   unread inputs emu_req_last, host_rsp_last

The project's clock check read 362 ps of core_clk insertion at SS (limit
350), 357 ps on the main register tree (target 250) and 162 ps of skew
outside the schedule (limit 80). The stock tree hung the SRAM clock pins on a
tree of their own and estimated clock wires at the platform's 51 ohm/um.

Shift-mode hold failed on the paths between the three clock trees. In shift
mode scan_clk reaches every register through the core, emulation and
register trees, whose insertion delays differ by up to 200 ps, and the flow
repaired hold in func alone, where those paths are asynchronous and carry
no hold check. The drop was highest at the tag macros in the middle of the
cache channel, fed from M9 through M7 straps at a 21.6 um pitch.

Fixes carried into r05: the crossings and unread inputs were listed with
their reasons, the drop is judged at SS as the specification asks, the M7
straps went to a 10.8 um pitch, and the clock tree and shift-mode repair
were reworked (r05).
