First placement of the full RTL
===============================

Two placements of the base outline were made from the full-size RTL at the slow corner
(SS, 0.63 V, 100 C), with scan flops, clock gates, 5% derates (10% on the register files)
and 30 ps of setup uncertainty. Clocks are ideal at this stage, and parasitics are the
placement estimate. The register files have only a typical view, so every figure that
includes their timing is an estimate.

Constraint check
----------------

Both runs stop at the check that follows scan stitching::

   [WARNING FLW-0036] clock gate _119393_ has a constant enable, so its 8 registers never load
   [ERROR FLW-0003] timing constraints leave 8 endpoints unchecked, such as u_tracker.group_free[1]$_DFF_P_/SI

The fourth entry of the tracker's free-tag queue (``u_tracker.queue[3]``) is never
written. A tag is picked only while at most two are queued, and the shift stops below
entry 3. Synthesis turns its load enable into a clock gate whose enable is tied low, so
the eight flops never see a clock edge and the scan inputs that follow them in a chain
have no timed path. ``signoff run --early`` reports the same endpoints in both modes
(``constrained``, 17 of 19 items). The fix belongs in the RTL: the entry is removed or
written. Both runs were carried past the check by hand to measure timing, and the
committed flow keeps the stop.

Slew on constant and case-analysed nets
---------------------------------------

The first run left the scan enable and the shared tie net unrepaired::

   scan_en                               320.00 72327.30 -72007.30 (VIOLATED)
   u_return.beat_data[391]$_DFF_P_/SE    320.00 115162.51 -114842.51 (VIOLATED)

The resizer leaves a net under case analysis alone, and Yosys had drawn every constant
from one tie cell. The second run lifts the case on ``scan_en`` while ports are buffered
and the design is repaired, and synthesis places one tie cell for each constant input.
It also removes the buffers that synthesis had put between the tie and ``scan_out``.
The second run has no slew, load or fanout violation.

Figures
-------

========================== =============== ===============
figure                     place-1    place-2
========================== =============== ===============
synthesized cells          77,338          71,314
placed cells (no taps)     74,949          69,520
scan flops, clock gates    17,580, 793     17,268, 794
core (um)                  144.8 x 217.1   141.4 x 212.2
utilization, outline       49.0%           49.0%
utilization, placed        48.8%           49.3%
WNS after repair_design    -25.3 ps        -19.4 ps
WNS, TNS placed            +2.9 ps, 0      +5.1 ps, 0
hold WNS (ideal clock)     +10.9 ps        +10.9 ps
SLVT share                 0%              0%
slew violations            18,373          0
========================== =============== ===============

Repair in LVT alone closed setup, so SLVT was not used. Global placement put the
staging channel at 25% density against its 60% cap.

Worst paths
-----------

The worst paths stay inside the return path's segment walk and run from its admission
state into the tracker's free-tag queue. Each has 16 or 17 gates and four or five buffers
between flops, more than the 12 to 15 levels planned, which leaves no margin for the
clock tree and routing::

   Startpoint: u_return.walking$_SDFF_PP0_
   Endpoint: u_return.walking$_SDFF_PP0_
       11   10.8   74.9   97.4   97.4 v u_return.walking$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
       22   24.2   67.8   78.6  313.6 ^ place2963/Y (BUFx5_ASAP7_75t_L)
        1    0.6   11.7   28.2  942.4 v _116168_/Y (OA21x2_ASAP7_75t_L)
                                 5.1   slack (MET)
   Startpoint: u_return.reserve_second[2]$_SDFF_PP0_
   Endpoint: u_tracker.queue[0][14]$_DFFE_PP_
                                18.3   slack (MET)

Of the 90 endpoints within 50 ps, most are ``u_return.zero_entry``, ``u_return.walk_current``
and ``u_tracker.queue``.

Not checked
-----------

Global routing, clock tree, hold repair and the fast corner are later stages, so
overflow, DRC and hold after the tree are not reported.
