=======================================================
top-06 to top-08: global route overflow over the bands
=======================================================

1. Runs
=======

Each band is an obstruction on Metal1 to TopMetal1, so a top-level wire can
pass a band only through the strips, the channels between the bands or the
margins north and south of the stack. Three runs led to a global route
without overflow. All three used the band LEFs with reachable pins
(see top-05) and the band clock trunk.

2. Logic in the channels (top-06)
=================================

The global placer filled the two 40 um channels with cells of run_dispatch,
run_coder and tree_manager, and their nets ran straight across the bands.
Global routing ran for 89 minutes and stopped::

   Total          2471005        261056           10.56%            13 / 11 / 19587
   [ERROR GRT-0116] Global routing finished with congestion.

A global route with two congestion iterations on the next run's database
put 4,557 of its 4,764 units of overflow inside the band outlines (3,164 in
u_object), on nets such as the run_dispatch queue entries, the threshold
registers and test_mode. The router only detours
within a net's bounding box, and the way around a band lies 600 to 700 um
outside it.

The floorplan script now puts a soft placement blockage over each channel.
The global placer leaves the channels empty, while the clock trunk, lockup
latches and repair buffers may still be legalized there.

3. Flow constraints (top-07)
============================

Setup repair after the tree had stopped on the event outputs, which read
3 ns short with both corners loaded (the forwarded ECLK takes the fast
latency against slow data), and left -0.92 ns in run_dispatch. The flow
now repairs against its own constraints (flow.sdc): the functional ones
with SCAN_EN free, so that hold repair covers each scan path, and the event
port left out, since it is timed one corner at a time. A second setup round
follows hold repair. The top also got its own global routing adjustments
(Metal2 0.35, Metal3 0.30, Metal4 and Metal5 0.15), since it has no SRAM pin
fields.

The shift constraints then showed the reset trees. In test mode RSTN drives
every flip-flop's reset directly, within the 8.696 ns bound::

   u_pixel_input/u_fifo.u_sync_write_pointer.stage[4]$_DFF_PN0_/RESET_B    8.37   10.10   -1.73 (VIOLATED)

The same trees hang off the synchronizers in functional mode, where they
met recovery. flow.sdc now holds each tree to 5 ns from its synchronizer,
which brought shift setup to +0.15 ns at global route in top-08.

4. Before and after
===================

The runs are compared below at the slow corner with the functional
constraints. Overflow is the global router's total.

======== =============================== ============ ============ ==========
Run      Change                          CTS WNS      GR WNS       Overflow
======== =============================== ============ ============ ==========
top-06   band trunk, stock flow SDC      -0.92 ns     not reached  19,587
top-07   flow.sdc, top adjustments       -0.02 ns     not reached  4,764 (2 iterations)
top-08   channel blockages, reset trees  -0.23 ns     -0.80 ns     0
======== =============================== ============ ============ ==========

top-07's global route was stopped after 30 minutes of congestion
iterations. top-08 routed without overflow after 11 extra iterations, in
351 s, with 1,845 mm of wire and 6.6% of the Metal2 to Metal5 resources.
