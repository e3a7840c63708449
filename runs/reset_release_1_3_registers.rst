Reset of every register on release 1.3
======================================

Before this run, the reset check read only the control outputs after a
minimum reset. It now reads every register of the design in the first cycle
out of reset (*Essexite-RTR plan*, section Reset), and ``make check-reset``
ran it on release 1.3: the patched RTL copy (``build/eco/rtl``), the
synthesis netlists of the tile (``build/synth/port_tile``) and of the top
(``build/synth/router_1_3``), and the final netlists of both levels from
release 1.3's sign-off build. All six runs fail on the same registers.

Result
------

Every level has 66,350 register bits in 3,181 registers, 8,108 bits in each
tile and 1,486 in the top. Every netlist flop maps to an RTL register and
every RTL register bit to one flop. No control output is unknown.

=========================  ============  ==============  ==================
Unit                       Bits          Unknown         Nonzero where 0
                                                         is required
=========================  ============  ==============  ==================
tiles, ``port_tile``       1,096         0               0
tiles, ``u_input``         29,808        0               0
tiles, ``u_route``         15,136        0               0
tiles, ``u_output``        18,824        0               0
top, own registers         34            0               0
``u_vc_allocator``         228           0               0
``u_switch_allocator``     89            0               0
``u_config_decoder``       111           68              0
``u_port_counters``        1,024         0               0
=========================  ============  ==============  ==================

The tile rows count all eight tiles. The 68 bits are these four registers of
the configuration decoder:

========================  ====  ==============================================
Register                  Bits  Loaded
========================  ====  ==============================================
``fields``                29    when a command is accepted
``value``                 32    in the table and counter read states
``leave_count``           5     on the response's switch grant, then counted
                                down in the leave state
``leave_tail``            2     on the response's switch grant, then counted
                                down
========================  ====  ==============================================

None has a reset, so each keeps its power-up value until the first
configuration command. ``fields`` and ``value`` go into the response word,
which reaches port 0 only after a grant. ``leave_count`` and ``leave_tail``
came with release 1.3. The RTL of releases 1.0 and 1.2 leaves the first two
unknown (61 bits). From random values 36 of the 68 bits read 1 on the RTL,
33 on the synthesis netlists and 34 on the final netlists, and every other
register matches the start from unknowns.

The route unit's RC1 registers load every cycle without a reset, and read 0
here, because the IN register and the FIFO entries that they load from are
cleared in reset and the inputs are 0. The 104 spare registers (12 in each
tile and 8 in the top) read 0. Of the top's 32 chain-end registers, 16 read
1 and 16 read 0, and none is unknown.

Nothing was changed in the RTL. The miss stands in ``signoff/pending`` under
``reset_registers``.

Gates without the reset
-----------------------

``make check-cases`` applies two patches from ``tests/cases/check_reset`` to
a copy of the RTL. Without the reset in the FIFO entries' gate enable, the
start from unknowns fails with 25,728 bits of the input unit unknown, and
the case greps ``u_input.g_vc[0].g_entry[0].data_q``. Without the reset in
the table rows' gate enable, the start from unknowns passes, because the
unknown enable gives an unknown clock edge, which the simulator takes as a
rising one while the reset forces the write data to zero. The random start
fails with 7,170 bits of the route unit at 1, and the case greps
``u_route.g_row[0].row_q``. Both cases fail on release 1.3's own 68 bits
too, so each greps the bank that only its patch leaves unset.

Run times
---------

At 4 threads, on release 1.3 (42 s for ``make check-reset``):

========================  ===============  ===============
Level                     From unknowns    From random
========================  ===============  ===============
RTL                       2 s              2 s
synthesis netlists        7 s              6 s
final netlists            11 s             14 s
========================  ===============  ===============

Not checked
-----------

The check drives ``rx_data`` and the other link inputs at 0 during reset,
so a register that copies an input without a reset would read 0 and pass.
It runs the router as a whole, so the tile is checked inside it and not
alone. The random start uses one seed.
