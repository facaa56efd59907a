..
   ==========================================================================
   r02_first_placement.rst : first placement of the full RTL
   ==========================================================================

==============================
r02 First placement of the RTL
==============================

The full RTL at NUM_STREAMS = 24 was synthesized and taken through the
floorplan, scan swap and stitch, and global placement on the designed
floorplan. The run missed the 1 GHz clock at SS by 167 ps.

.. code-block:: text

   worst slack max -167.0
   tns max -821.0
   u_tag_alloc.u_request.demand_count[2]   -167 ps
   u_tag_alloc.u_request.demand_count[1]   -157 ps
   u_tag_alloc.u_request.demand_tail       -110 ps
   g_slot[*].u_demand_gate (clock gate enables)  -27 to -33 ps

Every failing path began at the input port host_req_ready. The port has a
650 ps input delay, which leaves about 320 ps inside the block, and the ready
passed through about twelve logic levels (the pop of the demand and prefetch
queues, their counts and the clock gate enables) before reaching a register.
No placement or sizing can recover that, so the fix went into the RTL (r03):
the host request channel now leaves the block from a two-entry output queue,
host_req_ready reaches only its head registers and count, and the queues
upstream push on a registered room condition.

Two smaller misses (u_prefetch.u_train.result_line, -27 ps, and
u_tag_alloc.free_count, -11 ps) were shortened at the same time.

A band that held the host input registers at the west pins was tried and
dropped: it raised the global-route overflow from 127 to 1,166 and made setup
worse (-164 ps at placement). The data macro rows were turned so that the
address pins of all four face the tag macros in the channel, which lowered the
overflow of the stand-in netlist from 828 to 302.
