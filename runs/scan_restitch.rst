Scan chains stitched again after the clock tree
===============================================

The chains are stitched by location during placement, before the clock
tree exists. On route-4, 2,090 chain links joined registers under
different clock gates and 1,842 joined registers on different leaves of
one gate, and 3,549 of the layout's 4,285 hold buffers sat on scan paths
(run record "Power analysis", Hold buffers on the scan chains). A link
within one leaf needs no buffer, because it keeps the whole tree's
reconvergence credit.

Fix
---

The clock-tree stage now stitches each chain again once the tree and the
macro clock taps are in place, before the setup and hold repairs
(``scripts/scan_restitch.tcl``, sourced from ``flow/cts.tcl``). Each chain
keeps its registers, its ``scan_in`` and ``scan_out`` ports, the port
buffer at its head and the buffers on the way to ``scan_out``. Only SI
pins and the tail move, so the lengths, the inversion and the domains of
the chains stay as the placement stage set them. The last register is
never a synchronizer stage, as in ``scripts/scan_stitch.tcl``. As before, no
lockup element is inserted, because no chain crosses clocks. A scan buffer left without a load is removed
(one on cts-3). The script traces each chain again after the edit and
stops the flow if it does not follow the new order. A new link can run far
from its launch register, so the script ends with ``repair_design``, as
placement does after the first stitch. Without it (cts-2), 237 pins ended
the stage over the 200 ps slew limit, up to 334 ps, against 2 on a61d1ef.
With it (cts-3), 32 nets took 81 buffers and no pin ended over the limit.

Within a chain the registers are grouped by clock gate, or by the port on
the ungated tree, and then by leaf. Gates and leaves are taken in falling
clock arrival, so that a link launches no earlier than it captures. Among
the groups within 4 ps of the latest one left, the one nearest the chain's
end so far comes next, and the registers of a leaf are taken nearest
first. The script estimates the hold buffers of each order at FF from the
early arrival at the clock pins, the late arrival scaled by the derates,
and the credit of the deepest clock node that the two registers share.
On the database of cts-2 just before the restitch, which is also that of
cts-3, the window was chosen
from these estimates (the estimate reads about half of the layout's own
count, 1,728 against 3,175 for the placement order, so only the ranking
counts):

=============================== ================= =============
order within gates and leaves   hold buffers      chain wire um
                                (estimate)
=============================== ================= =============
placement order                 1,728             15,585
falling arrival only            40                25,951
4 ps window (committed)         37                20,289
12 ps window                    64                19,118
nearest group only              90                18,966
=============================== ================= =============

Results
-------

Both runs start from the same placed database, the clean build of commit
a61d1ef through ``make place``. The clock-tree stage of that build
(``make cts``, eight threads) gave route-4's figures again. cts-3 is the
same stage with this branch (``make cts``, four threads). Hold before
repair is from ``6_cts_tree.txt``, the stage's figures from ``6_cts.txt``,
and the links from ``scripts/scan_hold.tcl`` at FF on each clock-tree
database, with wires estimated from placement::

    CORNER=FF CHECK_DB=build/flow/6_cts.odb REPORT=scan_FF \
      openroad -exit -no_init -threads 1 scripts/scan_hold.tcl

=========================================== ============ ============
figure                                      a61d1ef      cts-3
=========================================== ============ ============
hold endpoints failing before repair        2,334        558
hold WNS before repair, SS (ps)             -97.1        -87.3
hold WNS before repair, FF (ps)             -79.0        -73.7
hold TNS before repair, FF (ps)             -21,887.3    -7,063.9
hold buffers inserted                       3,938        1,012
hold buffer area (um2)                      287.1        73.8
hold buffers on scan paths at FF            3,248        161
register links with hold buffers            1,803        81
setup WNS / TNS at SS after the stage (ps)  +10.5 / 0    +10.5 / 0
hold WNS at FF after the stage (ps)         +5.3         +6.2
standard-cell area after the stage (um2)    8,438.1      8,232.6
placed cells after the stage                63,914       61,067
pins over the slew limit after the stage    2            0
chain wire, register to register (um)       15,587       20,290
=========================================== ============ ============

All hold buffers are BUFx2 (RVT). Of the 161 on scan paths, 74 follow the
``scan_in`` ports (73 before), which the order cannot change. The 7,602
register links of cts-3 fall into these kinds at FF:

===================== ====== ======== ============
link                  links  hold     least slack
                             buffers  (ps)
===================== ====== ======== ============
within one leaf       6,929  0        +13.84
one gate, two leaves  629    58       +6.21
two gates             44     29       +9.51
===================== ====== ======== ============

The hold buffers off the scan paths rose from 690 to 851. Most of the rise
is on register outputs into inverters (169 to 290). On a61d1ef a buffer
at a register's output often served both the SI pin and the functional
load, and counted as a scan buffer.

At SS no register link of either database needs a buffer. The least
slack of a register link is +29.2 ps on cts-2 and +18.3 ps on a61d1ef
(``scripts/scan_hold.tcl`` with ``CORNER=SS``).

The global route of cts-2 was stopped when its slew violations were
found, and cts-3 was not routed.

Checks
------

``make check-scan-shift`` now simulates the newer of the final and the
clock-tree databases, since the placed chains are not the final ones. On
cts-3 all 16 chains shifted (529 to 530 registers in the core chains, 103
and 104 in the ring chains), and the broken twin failed on chain 5 (31
bits wrong). The scan break now follows chain 5 through port and hold
buffers. ``make ci`` runs the project's checks and therefore now builds
the clock-tree stage.

``make check-floorplan`` reads the newer of the final and the placed
database. On the placed one it checks the placement chains, whose rules
(length, domain, scan enable, every scan register once, no synchronizer
at the end) the restitch keeps but whose order it replaces. With
``CHECK_DB`` on the clock-tree database of cts-3 every item passed, the
scan item with 16 chains of the same lengths. The other project checks
do not depend on the chain order.

Not checked
-----------

- cts-3 was not routed, so no routed hold buffer count, sign-off or views
  exist for the new order. The committed views are now older than the
  layout's inputs.
- The link tables were made with placement parasitics, not a routed
  extraction, and the SS table on cts-2 only.
- Mode shift was not timed on the new order.
- The scan chain check of ``make check-floorplan`` still reads the placed
  database outside ``make signoff``.
