Router, denser M5 straps and the ECO margin
===========================================

Run ``router_07`` rebuilt the router from the power grid stage with the
top's M5 straps every 5.4 um, and with the ECO stage of ``router_05`` in
the chain ahead of finish. Its sign-off (``router_07s``) was stopped after
LVS, once the two results below were known.

IR drop
-------

The drop of both rails is now within the top's share. The run printed
``PASS ir 2 of 2 items passed``, against ``drop/VDD 1.5377 % (at most 1.4)``
and ``drop/VSS 1.5446 %`` before, with the same feed points at the bumps.
Routing, LVS, clocks and electrical passed on the new grid too. The figure
itself is taken from the last whole run.

Hold at FF
----------

Sign-off still missed hold at FF::

    fail hold/func/FF: -0.004019 ns (at least 0), rx_data[164] to
    u_tile1/rx_data[36]; 142 of 12235 endpoints miss

The ECO stage had picked only two ends below its 5 ps margin, and none on
the link inputs. It reads both corners together and picks each
path's reference register over both, while sign-off reads FF alone, and on
this layout sign-off read the link inputs up to 5.3 ps worse. The margin is
now 12 ps. On the same routed database (``router_08``) the stage then found
229 ends below it and swapped 191 port buffers for hold buffers of the same
width; the other 38 ends are not behind a port buffer and have at least
1.3 ps in the stage's own timing.

=========================  ==============  ==============
Figure                     ``router_07``   ``router_08``
=========================  ==============  ==============
ECO margin                 5 ps            12 ps
port buffers swapped       0               191
nets routed again          0               382
setup at SS (stage)        +23.8 ps        +23.8 ps
hold at FF (sign-off)      -4.0 ps         next whole run
=========================  ==============  ==============
