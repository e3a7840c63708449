Router, metal-only change of release 1.3
========================================

Release 1.3 wires spares of release 1.2's routed top into the fix of the
configuration response, in metal alone (*Essexite-RTR plan*, sections
Configuration response kept across a dip and Spare map). ``make`` rebuilds
release 1.2's top into ``build/flow/router_1_2``, the stage
``flow/router/metal_eco.tcl`` wires the spares that
``flow/router/metal_eco_spares.tsv`` lists on its final database, and
``flow/router/metal_finish.tcl`` checks the result without placing fill.
The figures are those of sign-off run ``router_28`` and of the project's
own checks in the release 1.3 build. Run ``router_27`` was a trial of the
same stage in the working folder, and the failures below come from it.

The map
-------

The gates were written for the spare kinds by hand from the patch's
next-state functions, with the late grant in the last two gates of each
counter bit and none of the kit's ``XOR2xp5``, whose fast library has no
timing arc. The start nets that the change reads were found by simulating
release 1.2's final netlist with random register values and comparing each
net with the function wanted. One such match was wrong: ``net19961``
equalled the inverse of a first guess at the second-word net on 512
patterns but not on 2,048, so the second word is now formed from the
allocator's second column (``_15253_``, ``_06605_`` to ``_06607_``). A
simulation of the netlist with the map against the RTL's next states, and
after the stage of the final netlist against the synthesis of the patched
RTL, found no register that differs.

Failures on the way
-------------------

Three trial runs of ``signoff --only frozen,equiv,rtl`` failed before the
stage took its present form.

* The used spare registers kept their spare names, and equivalence found
  no partner for them::

      note: 8 registers of the synthesised netlist have no partner: u_config_decoder.host_credit_q, u_config_decoder.leave_count[0], ...
      note: 8 registers of the final netlist have no partner: spare_g14_00, spare_g15_00, spare_g16_00, ...

  The stage now renames each to the RTL register that it holds, with
  ``$_DFF_P_`` and its spare name at the end, which sign-off strips.
* The counter and the tail loaded on ``response_select``'s input, which is
  the grant ANDed with the decoder's reset, so in reset they held where the
  RTL loads::

      fail registers: 8 of 1485 registers' next states differ from the RTL: u_config_decoder.leave_count[0], ...

  They now load on the grant ahead of that gate (``net20279``).
* The renamed registers' brackets were not escaped as synthesis writes
  them, so the parasitics reader took them for bus bits, and power, IR
  drop and the parasitics check failed on the full trial ``router_27``::

      error run: the parasitics do not fit the layout (instance u_config_decoder.leave_count\[1\]$_DFF_P_$spare_g15_00:SI not found)
      fail SS: 35 of 37689 loaded nets have no or partial parasitics (unrouted or open?)

  The stage escapes them, and its new nets carry no brackets.

Each was rerun after its fix: equiv, rtl and frozen passed, and then
parasitics, power and IR drop.

The stage
---------

=====================================  ===================================
Spares wired in (77)                   9 ``SDFHx1``, 65 gates and buffers
                                       in g14 to g23, 3 cells of tile 0's
                                       port group g00
Cells added, removed, resized, moved   none
Nets rerouted                          148, with no routing violation
Start pins moved onto new nets         4: ``state[1]`` and ``state[2]``
                                       inputs, and the SWITCH_WAIT pins of
                                       the two gates that form the request
Used registers on chains               9, ahead of the nearest chain
                                       register, on chains 34 and 35
=====================================  ===================================

The stage's own timing before and after the change, with its own
extraction, reads the same worst paths: setup +10.6 ps at SS on
``u_tile7/tx_ready``, hold +7.9 ps at FF on ``u_tile5/rx_data[116]``. The
new registers keep 139 to 407 ps of setup at SS and 41 to 71 ps of hold at
FF, and the new chain links 20.4 to 37.7 ps of hold in shift mode at FF, so
no delay cell and no LVT swap was needed. The long nets from tile 0's port
group to the decoder are 280 um: ``tx_ready[0]`` takes the group's
``HB1xp67`` first, which loads the port least, and arrives with 198 ps of
setup to spare.

.. image:: ../doc/images/router_metal_eco.png
   :width: 80%

The picture highlights the 77 spares (``make
doc/images/router_metal_eco.png``): tile 0's port group at the south-west
corner and the groups by the decoder and the allocators in the spine.

Figures against release 1.2
---------------------------

=====================================  ================  ================
Figure                                 ``router_26``     ``router_28``
=====================================  ================  ================
setup at SS, sign-off                  +11.6 ps          +11.4 ps
hold at FF, sign-off                   +8.4 ps           +8.3 ps
``tx_ready[0]`` into tile 0 at SS      +16.2 ps          +13.0 ps
flat setup at SS                       +43.9 ps          +44.0 ps
flat hold at FF                        +5.1 ps           +5.1 ps
clock insertion at SS, flat            525.2 ps          525.4 ps
clock skew at SS, flat                 58.9 ps           59.0 ps
SLVT share of the top                  10.09%            10.09%
placed cells                           33,970            33,970
power at the workload                  66.39 mW          66.38 mW
IR drop at 1.25 times, VDD / VSS       2.062% / 2.092%   2.062% / 2.091%
=====================================  ================  ================

The ``tx_ready[0]`` figure of ``router_26`` was read by a timing run on that
run's database in the working folder, not by sign-off's report, which
lists the worst paths only. Every other figure moved by 0.2 ps or less.

Checks
------

Sign-off passes every check but the throughput goal, which stays open on
the pending list at 741,856 ppm (``SIGNOFF OPEN``). The frozen check keeps
base layers, placement, clock tree, ports, pins, pin order and outline
against release 1.2's final DEF, with the nine renamed registers allowed
under ``except``. Equivalence against the synthesis of release 1.3's RTL
(12,688 cells) and the RTL check prove every register of the top and every
tile input, and gate-level simulation runs the bench, the response runs
included, on the final netlist. The project's own checks pass, the mask comparison
among them: only M2 to M7 and V1 to V6 differ from release 1.2's GDS, and
the same script fails on release 1.1 against release 1.2 on 11 base
layers. Not run: the response runs with the layout's delays, since gate-level
simulation runs without them.
