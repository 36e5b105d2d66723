First routed layout and first whole sign-off run
================================================

Run route-1 took the place-6 database through ``make cts route eco final``
on eight threads: clock tree, global route with repair, detailed route,
fill, the repair round and the GDS. It was built with an uncommitted
filler setting that added the RVT and SLVT fillers to the LVT ones. Run
full-1 was ``signoff run signoff/mfr.toml`` on that GDS and database, in
both modes. Route-1 took about 55 minutes and full-1 about 13.

=========================== ============ ============
figure                      route-1      full-1
=========================== ============ ============
setup WNS, SS               +14.2 ps     -0.9 ps
hold WNS, FF                +1.9 ps      +1.9 ps (func), -45.5 ps (shift)
router markers, DRC         0            0
placed cells                60,473       60,473
cell area                   8,334 um2    8,334 um2
wire length                              281,622 um
core_clk skew, SS           65.5 ps
power, TT, workload                      64.5 mW (52.6 mW in macros)
static IR drop                           10.7% VDD, 9.4% VSS
=========================== ============ ============

The repair round found nothing to do: the flow read setup and hold as met,
since its SDC for the functional mode holds ``scan_en`` and ``scan_in`` by
case analysis.

Misses of full-1
----------------

``ir``::

    drop/VDD fail 10.714 % (at most 3), 75 mV at u_out_buffer1/u_macro (166.028, 19.104)

The east output buffer lies beyond the last M7 strap (pitch 21.6 um) and
the last VDD strap on M9 (pitch 32.4 um), so its current ran 8 to 16 um
along M6. Away from the macros the grid dropped 2 to 4%, mostly along M6
and M7. A study on a copy of the routed database, with the grid rebuilt
and the drop solved from the same power, gave:

============================================= ==========
M6 / M7 / M8 and M9 pitch                     worst drop
============================================= ==========
10.8 / 21.6 / 32.4 um (route-1)               10.7%
5.4 / 21.6 / 10.8 um                          3.6%
10.8 / 10.8 / 10.8 um                         2.9%
5.4 / 10.8 / 10.8 um                          1.6%
============================================= ==========

The flow now builds the last of these.

``slack``::

    hold/shift/SS fail -0.053745 ns (at least 0), scan_in[12] to u_packer/second_beat[8]$_DFFE_PP_/SI; 14 of 16257 endpoints miss
    setup/func/SS fail -0.000944 ns (at least 0), rec_tvalid to u_unpacker/rec_tready$_SDFF_PP0_/D

The first register of each chain is clocked up to 66 ps after the mean
arrival, from which the shift mode's ``scan_in`` budget counts. The flow
never timed these paths. Each stage from the clock tree on now frees
``scan_en`` and ``scan_in`` and gives ``scan_in`` the shift mode's
earliest arrival, so that hold repair sees them (``scan_timing`` in
flow/load.tcl). The setup miss of 0.9 ps lies inside the difference
between the flow's extraction and the sign-off one: the repair round now
keeps 5 ps of setup and hold margin.

``electrical``::

    slew/func/SS fail 99 pins over; worst u_accumulator/u_gate/u_icg/SE 0.248 ns (at most 0.2)

The ``scan_en`` tree was repaired only at the clock-tree stage. The later
stages reloaded the SDC with its case analysis, so repair passed over it.
The same ``scan_timing`` fixes this.

``clocks``::

    slew/func/TT fail 64.677 ps (at most 60), u_accumulator/ps_wdata[175]$_DFFE_PP_/CLK; 1 of 7778 pins over

The tree builder works to the design's 200 ps transition limit. The net
``clkbuf_2_1_0_u_accumulator/gclk`` (BUFx12f, nine loads, 39.7 fF) gave
73.2 ps at its far pin at the slow corner. The flow now sizes up every
driver of a clock pin over 50 ps after the tree, over 55 ps at global
route and over 60 ps in the repair round, all at the slow corner
(``repair_clock_slew``).

``structure`` and ``crossings`` failed for want of entries: 60 unread
record bits (vector 1 of both records) and 112 crossings. The entries are
now in signoff/mfr.toml, and both checks pass on this layout
(``signoff run --only structure,crossings``).

``rtl`` failed: 466 of 8,071 registers' next states differ from the RTL,
with 296 registers unmatched, mostly in the gatherer, and the field
buffer's read enable differs. ``equiv`` (the final netlist against the
synthesized one) passed. A fresh synthesis of the same RTL gave a netlist
identical to the one in the layout, and the check fails on it already
(368 of 7,784 registers), so the layout is not older than the RTL. Scratch
runs of ``signoff run --only rtl`` on synthesized and placed netlists
found three causes, all in how arrays of registers are synthesized:

1. ``seq_step``, ``ab_col_q`` and ``ab_ret_col_q`` in the gatherer are
   written only at constant indices, so they are read as two-word memories,
   and synthesis widens each to one word of twice the width. The netlist
   then names word 1's flip-flops as upper bits of word 0
   (``ab_col_q[0][4]`` to ``[0][6]``).
2. Bit 0 of ``ab_col_q[b]`` only ever loads the bank number and has no
   reset. Synthesis ties ``ab_col_q[1][0]`` and ``ab_ret_col_q[1][0]`` to
   1, while the check leaves the unpartnered RTL registers free, and they
   reach the ``above_fill`` write index and the ``corner`` enable.
3. ``tag = tag_entry[tag_head]`` in the unpacker becomes a memory read
   whose address registers are unnamed copies of ``tag_head``
   (``u_unpacker/_3553_`` and ``_3554_``, 72 loads each). Placement clones
   them, and the check pairs them on the synthesized netlist but not on the
   placed one, which leaves the gatherer's read side unproved, the field
   buffer's read enable with it.

Holding only the 3-bit read step in the gatherer (the column is
``{step, bank}`` where it is used) and declaring its step arrays packed
removes causes 1 and 2: the check then passes on the synthesized netlist
and fails 90 registers on the placed one, all from cause 3. Packing the
unpacker's tag store instead makes placement clone ``tag_head`` itself,
and the check then fails across every unit. Cause 3 has no fix yet, so
the RTL stays as it is and the item is listed in signoff/pending.

``record`` failed: no row in runs/signoff.csv yet.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
placement, macros, grid, routing, power, drc, lvs, corners, parasitics,
sdc, constrained, exceptions and goals. Not applicable: antenna (the kit
has none), frozen, rebuilt, levels, faults.
