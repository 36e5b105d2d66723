Macro clock gating: gplace-1, gcts-1 and gcts-2
===============================================

Every macro clock pin now has a ``clock_gate`` of its own in the memory
wrapper (ICG, test enable on ``scan_en``), opened by the enable of its port.
Before this change all ten macro clock pins took every ``core_clk`` edge
and drew 29.6 mW at TT in full-4's workload, whether the macro was accessed
or not (Power and scan hold on route-4). The ten gates carry the macro's own
enable nets, with no added logic, and the macro models act only on an
enabled edge, so the ports show what they showed before.

============== ====== ============= ================================== ==============
macro          pin    gate          enable (in ``mfr``)                edges in the
                                                                       workload
============== ====== ============= ================================== ==============
u_field_buffer wclk   u_write_gate  ``fb_wen``                         1,792
u_field_buffer rclk   u_read_gate   ``fb_ren``                         1,792
u_above_row0   clk    u_gate        ``ab_ce[0]``                       174
u_above_row1   clk    u_gate        ``ab_ce[1]``                       162
u_psum_bank0   clk    u_gate        ``bank_write[0] || bank_read[0]``  1,570
u_psum_bank1   clk    u_gate        ``bank_write[1] || bank_read[1]``  1,672
u_out_buffer0  wclk   u_write_gate  ``ob_wen``                         3,242
u_out_buffer0  rclk   u_read_gate   ``ob_ren``                         3,242
u_out_buffer1  wclk   u_write_gate  ``ob_wen``                         3,242
u_out_buffer1  rclk   u_read_gate   ``ob_ren``                         3,242
============== ====== ============= ================================== ==============

The edge counts are those of the gated clock nets in ``tests/power/run.sh``
(the bench's workload, seed 1, 12,254 core cycles), which now also counts
the rising edges on each gated macro pin. Each equals the port's access
count from the same run. The field buffer's read clock takes 1,792 edges,
and 1,792 words reach the gatherer (``field_words_landed``), so every read
word is used and the read gate needs no further qualification.

Lost accesses
-------------

A gated edge that an access needs would leave the macro unchanged, which the
bench does not see in every case. Each gated pin therefore has an assertion
in its wrapper (``gate_open``, ``write_gate_open``, ``read_gate_open``).
The clock records a four-bit count of ``clk`` edges at every edge that it
passes, and an enable sampled high at one edge must find that edge's count at
the next one. The counters drive nothing and synthesis removes them
(55,969 cells synthesized from main's RTL, 55,979 with the gates, the ten
ICGs being the difference).

The check was seen to fail on two broken copies, built outside the
repository::

    read gate enabled by ren && raddr[0], output packer unit bench
    [10000] %Error: sram_2p_128x64.sv:58: Assertion failed in output_packer_tb.u_out_buffer0.read_gate_open
    gate enabled by ce && !we, top-level bench, test=workload
    [688000] %Error: sram_sp_256x64.sv:40: Assertion failed in mfr_tb.dut.u_above_row0.gate_open

Enable timing
-------------

The ENA setup check of an ICG is made at its clock pin, one gate delay
ahead of the macro pin, which is itself ahead of the registers. On the
placed database (gplace-1, ideal clocks) ``scripts/macro_gates.tcl`` gave
each gate's clock pin 75 ps of lead (50 ps for the macro and 25 ps for the
gate) and found 232.8 ps of setup at SS on the worst enable. That path
starts at the ``cand_ready`` port with its 320 ps budget and passes through
the packer's read decision into ``ob_ren``. Every other enable starts at a
register and has 428 ps or more, so the macros' own enable nets serve, and
no enable was registered or moved earlier::

    CHECK_DB=build/flow/5_place.odb openroad -exit -no_init -threads 4 scripts/macro_gates.tcl

Clock tree
----------

``flow/cts.tcl`` now takes the gates' clock pins off ``core_clk`` before
``clock_tree_synthesis``, as it did with the macro pins, and gives each
macro one buffer beside its gates, tapped onto the register tree. The tap is
chosen by the macro pin's arrival through the gate. The flow stops if a
macro clock pin still hangs on ``core_clk``.

Global placement left both field buffer gates 16.5 and 17.7 um from their
pins, drawn towards their enable drivers, and the other eight within 4.9
um. The stage now moves each gate beside its pin, outside the macro, before
the tree is built. After legalization every gate is within 2.8 um of its
pin.

The first tree (gcts-1, gates as ICGx1) missed the lead on every macro.
An ICGx1 drives the 25 fF macro pin with 149 ps of delay and 232 ps of
slew at SS, so even the root net clocked the macros late::

    macro clock u_out_buffer1/u_macro from delaynet_5_core_clk, 322.6 ps, target 226.5 ps
    clock slew: 8 drivers over 50 ps (worst 233.8 ps), 8 resized

The slew repair sized seven gates up one step and missed the write gates
of the two register files and the field buffer, since
``all_registers -clock_pins`` lists only ``rclk`` of a register file, and
the write ports of the output buffers ended 6.6 ps behind the register
mean. The gate sizes were then timed in place on gcts-1 (SS, macro pin):

=================== ========= ========
gate                delay ps  slew ps
=================== ========= ========
ICGx1_ASAP7_75t_L   149.3     232.2
ICGx2_ASAP7_75t_L   84.6      118.1
ICGx3_ASAP7_75t_L   65.1      80.0
ICGx4_ASAP7_75t_L   56.3      61.9
ICGx5_ASAP7_75t_L   52.3      51.5
=================== ========= ========

The stage now sizes every macro gate ICGx5_ASAP7_75t_L before the taps are
chosen. Its clock pin loads the buffer with 2.27 fF, as an ICGx1 does, and
the gated output stage switches only on enabled edges. ``make cts``
rebuilt the tree (gcts-2), and every macro came within the target::

    macro clock u_above_row0/u_macro from delaynet_3_core_clk, 217.6 ps, target 226.5 ps
    macro clock u_above_row1/u_macro from delaynet_3_core_clk, 219.9 ps, target 226.5 ps
    macro clock u_field_buffer/u_macro from delaynet_5_core_clk, 203.4 ps, target 226.5 ps
    macro clock u_out_buffer0/u_macro from delaynet_5_core_clk, 217.9 ps, target 226.5 ps
    macro clock u_out_buffer1/u_macro from delaynet_5_core_clk, 226.1 ps, target 226.5 ps
    macro clock u_psum_bank0/u_macro from clknet_1_1__leaf_core_clk, 212.5 ps, target 226.5 ps
    macro clock u_psum_bank1/u_macro from clknet_1_1__leaf_core_clk, 218.6 ps, target 226.5 ps

``scripts/macro_gates.tcl`` on gcts-2's database, with the stage's
estimated parasitics, gives the lead against the mean of the stage report
(311.5 ps); against ``mean_clock_arrival`` on the same database (287.5 ps)
each lead is 24 ps smaller, 61.0 to 77.7 ps. The slews at the macro pins
are 50.7 to 52.4 ps at SS, just over the stage's 50 ps repair limit, so
the slew repair prints "has no larger size" for seven of the gates::

    CHECK_DB=build/flow/6_cts.odb openroad -exit -no_init -threads 4 scripts/macro_gates.tcl

=================================== ===== ======== ======= ======= ====== ====== ======
gate                                pin   distance gate    macro   lead   slew   ENA
                                          um       clock   pin     ps     ps     setup
                                                   ps      ps                    ps
=================================== ===== ======== ======= ======= ====== ====== ======
u_above_row0/u_gate                 clk   2.8      168.3   221.1   90.4   52.4   402.5
u_above_row1/u_gate                 clk   0.6      167.6   219.0   92.5   50.7   416.9
u_field_buffer/u_read_gate          rclk  1.7      157.2   209.8   101.7  51.6   465.2
u_field_buffer/u_write_gate         wclk  1.8      157.2   209.9   101.6  51.7   494.9
u_out_buffer0/u_read_gate           rclk  2.7      173.1   226.5   85.0   52.4   116.3
u_out_buffer0/u_write_gate          wclk  2.6      173.1   226.5   85.0   52.3   478.4
u_out_buffer1/u_read_gate           rclk  0.6      173.8   226.0   85.5   50.7   117.7
u_out_buffer1/u_write_gate          wclk  0.4      173.8   226.3   85.2   51.0   479.5
u_psum_bank0/u_gate                 clk   2.6      165.8   218.3   93.2   52.4   344.8
u_psum_bank1/u_gate                 clk   0.4      166.2   217.8   93.7   51.0   324.1
=================================== ===== ======== ======= ======= ====== ====== ======

The ICG's enable check is its library setup and hold at ENA, which OpenSTA
reports as a clock gating check end point. ``report_check_types
-clock_gating_setup -clock_gating_hold`` finds no inferred gating check.
Across the ten gates the worst ENA slacks on gcts-2 are::

    enables slow setup: worst slack 116.3 ps at u_out_buffer0/u_read_gate/u_icg/ENA
    enables slow hold: worst slack 279.3 ps at u_out_buffer1/u_read_gate/u_icg/ENA
    enables fast setup: worst slack 311.6 ps at u_out_buffer0/u_read_gate/u_icg/ENA
    enables fast hold: worst slack 148.4 ps at u_out_buffer1/u_write_gate/u_icg/ENA

Figures
-------

gplace-1 and gcts-2 were built with ``make cts`` in this branch's own
build folder (four threads). The main figures of the earlier layouts come
from the runs table and from the record of route-4's power, whose clock-tree
stage was built from place-7.

======================================= ================== ==============
figure                                  before             gplace-1,
                                                           gcts-2
======================================= ================== ==============
synthesized cells                       55,969 (main)      55,979
placed cells                            58,416 (place-7)   58,485
setup WNS at SS, placed, ps             +10.5 (place-7)    +15.4
hold WNS at FF, placed, ps              -12.5 (place-7)    -12.7
hold WNS before repair, SS / FF, ps     -97.1 / -79.0      -66.5 / -64.0
                                        (route-4)
hold buffers of the clock-tree stage    3,938 (route-4)    3,309
cells after the clock-tree stage                           63,319
setup / hold WNS after the stage, ps                       +11.1 / +4.8
======================================= ================== ==============

``make final`` then started on gcts-2. Its global route had no overflow
(16.22% usage, 372,050 um of wire), and after the route's repair (377 hold
buffers, one clock driver resized for 99.4 ps of slew, none of them a macro
gate) the stage read::

    7_global: setup_wns_slow_ps -22.3, setup_tns_slow_ps -695.6, hold_wns_fast_ps -5.5, ...
    7_global_repair: setup_wns_slow_ps 6.2, setup_tns_slow_ps 0.0, hold_wns_slow_ps 24.0, hold_wns_fast_ps 0.9, placed_cells 63966, ...

Verification
------------

The unit benches (``tests/unit/fit``, ``gather`` and ``periphery``) passed,
the periphery benches with the gated wrappers and the bench model of the
ICG. ``signoff run signoff/mfr.toml --only bench`` passed 16 of 16 items
with the bench unchanged, ``--only design`` passed 14 of 14, and ``lock``
was not applicable (no lock folder in this checkout). ``tests/power/run.sh``
passed with 1,621 candidates and no mismatch, and its access counts equal
those of the power record.

Not checked
-----------

- Detailed routing, the repair round and the sign-off run on the gated
  layout. ``make final`` was still in detailed routing when this record was
  written, so no routed timing, power, clock slew at TT, equivalence or
  gate-level simulation figure exists yet.
- The power saving is still the prediction of the power record (about
  39.9 mW). The ICGx5 gates add internal power on each enabled edge, which
  that prediction leaves out.
- The flow's stop on a macro clocked without its gate and the report
  script's stop on a database without macro gates were each run once on a
  bad input: the placed database of release 1.1's clean build (commit
  a61d1ef, ungated macros), with this branch's ``flow/cts.tcl`` and
  ``scripts/macro_gates.tcl``. Both stopped as they must::

      Error: cts.tcl, 90 macro u_psum_bank1/u_macro is clocked without its gate
      Error: macro_gates.tcl, 37 macro gate report: no gate drives a macro clock pin in .../5_place.odb
- Coverage and mutants were not run. The lost-access counters hold no
  branch, and a mutant in them changes no output.
- ``mean_clock_arrival`` and the stage report's mean differ by 24 ps on the
  same database, so the stated lead depends on which mean is meant.
