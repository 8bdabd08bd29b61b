E2: the ECO rerouted at the clock rule's spacing, on the new base
=================================================================

The ECO ``overrun`` of release 1.2 (E1) held every net but its own as special
wiring, and a held net loses its non-default rule. The patch's wires
therefore kept only the LEF's spacing from the clock tree's wires, which the
tree's rule ``CTS_NDR_0`` keeps at 36 nm on M1 to M3 and 48 nm on M4 and M5.
``make eco-clock-spacing`` now lists every patch shape closer to a clock wire
than that rule. The clock nets are the nets that carry the rule; the tapered
stubs at their pins, which the DEF defines as taking the default rule, are
left out. On E1 it failed::

    FAIL 70 patch shapes of 23 nets next to 12 clock nets
         24 on M3 at 18 nm (rule 36 nm), 46 on M4 at 24 nm (rule 48 nm)

Three ways were tried:

- a non-default rule on the patch's nets with the clock rule's spacing: on
  every layer the patch climbed to V4 to M7 and the wiring comparison failed,
  and 31 shapes still came too close where the router fell back to its
  default rule; on M2 to M4 alone the new wiring still climbed to M7;
- routing blockages around the clock wires: about 10,400 false violations
  against held wires, and the stage freed 13,404 nets;
- the clock tree's nets left as routed nets with their rule, every other net
  held as before (kept). The router then keeps the rule's spacing from the
  patch itself. It may move a clock wire to make way, and the wiring
  comparison fails the stage if it does.

On release 1.2's base the third way routed clean: 69 nets (34 new, 35
changed), every other net unchanged, only M1 to M4 and V1 to V3 changed, and
0 of 3,975 patch shapes too close. Setup and hold stayed at +89.0 and +2.8 ps,
and the core clock's insertion at SS went back from E1's 336.0 ps to
333.3 ps, against the base's 332.6 ps.

The base then changed: the spare groups were rebuilt for their pins' reach
(S2). On the first rebuild the router moved one clock net to make way for the
patch, and the comparison failed as it should. Keeping the clock nets fixed
instead let the router cut back a kept M5 stub of a changed net. On the final
base the stage failed once more, on the core reset: the patch's branch was
joined to the reset net's M6 trunk, above the patch layers. The core reset
reaches the status logic through a buffer that repair added, whose net runs on
M6 over the spares; the ECO script now finds that buffer from the status bit's
gate and takes the reset from its input, which the base routes low. The route
is then clean:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - E1
     - E2
   * - patch shapes closer to a clock wire than its rule
     - 70
     - 0 of 4,058
   * - nets rerouted
     - 69 (34 new, 35 changed)
     - 69 (34 new, 35 changed)
   * - held nets unchanged
     - all
     - all 20,675
   * - cells added, removed or moved
     - none
     - none
   * - masks changed
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4

Scan shift through every chain of the ECO's routed netlist and the reset
unknowns on the patched sources, the patched synthesis and the ECO's routed
netlist now run in ``make eco-checks``.

Weaknesses: a clock net is no longer held during the route, so on another
base the router may move one; the comparison then stops the stage and the
ECO needs another tap or spare. The check has no end-of-line or cut spacing,
and leaves out the tapered stubs at the clock pins, which the base itself
keeps at the LEF's spacing.
