Router, registered ends of the tile scan chains
===============================================

The flat timing check of run ``router_12`` missed setup in func mode at SS
on four scan outputs of tile 7, and the outputs of tile 3 met by less than
10 ps::

    FIGURE flat_setup_slack_func_SS_ps -15.0
    Startpoint: u_tile7/spine_out[1]$_DFF_P_
    Endpoint: scan_out[28] (output port clocked by clk)
      437.98 ^ u_tile7/spine_out[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      502.65 ^ u_tile7/spine_out[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      933.77 ^ rebuffer47160/Y (BUFx3_ASAP7_75t_L)
      -14.96   slack (VIOLATED)

A tile chain ends on the last flop of its column, in the band along the
inner edge, and that is often a spine or configuration register behind a
clock gate, clocked about 57 ps after tile 0's registers. The two east tiles
are farthest from the west edge, where the scan ports are, and the route
from the tile pin to the port took about 430 ps through eight repeaters,
against a budget of 520 ps less the clock offset.

Three fixes were weighed. Ending each chain on an ungated flop beside the
tile's scan pins would gain about 60 ps of clock and some 50 ps of wire
inside the tile, but it needs a new tile and leaves the 430 ps route in the
budget. Moving the tile's scan pins to the west end of its inner edge saves
about half a tile width, some 25 ps, and breaks into the bit-sliced bands.
A register at the end of each tile chain, beside its port on the west edge,
takes the long route out of the port budget and gives it a whole cycle, and
it does not depend on the tile. That was chosen.

The top's stitch stage now removes the buffers that synthesis put between
each tile's ``scan_out`` pin and the router's port, and puts an ``SDFHx1``
(``scan_end_N``, D and SI on the tile pin, SE on ``scan_en``) in an
inclusive strip 5.4 um wide along the west edge beside the spine, with its
output on the port. Each tile chain is one flop longer at the router's pins.
The clock tree stage taps the 32 registers apart from the top's other
registers. Hung on the same tap, they stretched that tree from 518 to
842 um of wire, and the ECO stage then read the link inputs' hold at FF
at -14.1 ps instead of +1.3 ps, inserted 366 buffers and stopped at
-23.0 ps of setup at SS. With a tap of their own, the ECO stage ran as in
the run before.

The run went from ``router_11``'s global placement, with the tile views of
``port_tile_09``, through stitch to finish in a build folder of its own. A control run of the unchanged
scripts from the same placement gave the ECO stage's figures of ``router_11``
exactly. Sign-off was not run on the new layout, so its parasitics are
missing: the flat figures below use OpenROAD's extraction of the top with
the kit's rules, and sign-off's of the tile. On ``router_11``'s layout that
extraction read the worst flat setup 5 ps better than sign-off's
(-10.0 against -15.0 ps).

===================================  ======================  ======================
Figure                               ``router_11``           this run
===================================  ======================  ======================
flat setup, func, SS (worst of all)  -10.0 ps                +43.2 ps
``scan_out[28]``, func, SS           -10.0 ps                +296.1 ps
tile chain end to its register, SS   (none)                  +131.3 ps
worst ``scan_out``, func, SS         -10.0 ps                +56.0 ps
flat hold, func, FF                  +4.1 ps                 +2.8 ps
chain-end registers, hold at FF      (none)                  +44.2 ps
ECO stage, setup at SS               23.8 ps                 20.1 ps
ECO stage, hold at FF                5.8 ps                  5.8 ps
clock insertion, SS, TT and FF       494.8, 370.3, 300.0 ps  492.6, 369.0, 299.4 ps
clock skew, SS                       63.8 ps                 65.6 ps
scan shift                           48,589 flops            48,621 flops
tile chains at the router's pins     1,474 and 1,475         1,475 and 1,476
===================================  ======================  ======================

The worst ``scan_out`` is now chain 34, the top's own (a counter flop), and
the worst flat path is a VC allocator grant into tile 2 at 43.2 ps. The
clock figures of ``router_11`` are sign-off's, and scan shift, the clock
check and the router's floorplan check all passed on the new layout.

Not checked: sign-off of the new layout, in particular its equivalence
check (the registers feed only the scan outputs, which ``[[inserted]]``
leaves uncompared) and its port-register check. By placement parasitics the
chain-end registers are clocked 6.8, 16.2 and 20.5 ps after the mean of the
top's registers at SS, TT and FF, within the 30 ps that check allows.
