Static IR drop
==============

The first drop analysis ran on the layout of commit bb9abfa with sign-off's power, IR and grid checks. The power at
the workload was 142 mW at the typical corner, and each net was fed over its 10 M9 pins. The drop was over the
specification's limit of 2% on both rails::

    Net              : VDD
    Worstcase IR drop: 2.12e-02 V
    Percentage drop  : 3.03 %

The worst point on VDD was u_ebuf0.u_macro and on VSS u_ebuf3.u_macro (2.89%). Every elastic buffer stood at 2.9 to
3.0% and both peer-state words at 2.1 to 2.2%, while the banks stayed under 0.7% and the standard cells under 1.2%.

Cause
-----

Sign-off adds the specification's macro estimates to the macros' Liberty power. An elastic buffer then draws 3.9 mW
(3.3 mW from its view and 0.6 mW of estimate), or 5.6 mA, in 102 um2, nine times the current per area of a bank. Its
supply pins are eleven M4 rails of each net across the macro, and the grid reached them only through the core M5
straps, one of each net over a 6.08 um macro. The currents of u_ebuf0 show the whole macro current leaving its rails
by one strap at x = 13.45 um, 2.4 um from the rail centres, through one two-cut via on each rail::

    M4,11.0860,262.4640,M4,13.4520,262.4640,7.237e-04
    M4,13.4520,262.4640,M5,13.4520,262.2570,7.237e-04
    M5,13.4520,251.4570,M6,13.4520,251.4570,1.554e-03

From the M6 straps the current ran 1.7 and 2.5 um past the macro's edges to the nearest core M7 straps, and along
them up to 10.8 um to an M8 strap, since the M8 straps of each net were 21.6 um apart and u_ebuf3 had no VDD strap
over it. The drop analysis was repeated on sign-off's own database and power, with one layer at a time given almost
no resistance, to weigh each part of the path at the worst point:

.. list-table:: VDD drop at u_ebuf0 with one part of the path made ideal, earlier grid
   :header-rows: 1

   * - Ideal
     - Drop
   * - nothing
     - 3.03%
   * - M1, V1, M2
     - 3.00%
   * - M4 (macro rails)
     - 2.08%
   * - V4
     - 2.58%
   * - M5
     - 1.75%
   * - V5
     - 2.90%
   * - M6
     - 2.21%
   * - V6, M7
     - 2.58%
   * - V7, M8, V8
     - 2.81%

The rails, their vias and the single M5 strap held over half of the drop, and the lateral run on M6 to the M7 straps
most of the rest.

Fix
---

The register files got a macro grid of their own in ``flow/pdn.tcl``. M5 straps 1.08 um apart (six of each net on an
elastic buffer, eight on a peer-state word) take every rail up to the core M6 straps, and M7 straps 3.264 um apart (two
and three of each net) take the M6 straps straight up to M8. The core M8 and M9 straps went from 21.6 to 10.8 um apart,
so every register file has an M8 strap of each net over it. The banks keep their connection to the core M5 straps.

The grid was built up in that order on the bb9abfa database, at the same power, and each step was judged by the same
analysis. With the M5 straps alone the worst point stayed on the elastic buffers at 1.84%, and with M6 made ideal the
largest drop fell to 0.84%, so the M6 straps to the core M7 were then the largest part.

.. list-table:: Largest drop on the bb9abfa database
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - earlier grid
     - 3.03%
     - 2.89%
   * - register-file M5 straps
     - 1.84%
     - 1.71%
   * - and M8, M9 at 10.8 um
     - 1.30%
     - 1.22%
   * - and register-file M7 straps
     - 0.70%
     - 0.93%

Result
------

The layout was then built again from synthesis to the final stage with the new grid, from the work tree of commit
8a9af28, whose floorplan places the peer-state words 4.32 um further east than at bb9abfa. Sign-off's power, IR, grid
and routing checks passed::

    PASS  ir           2 of 2 items passed
    drop/VDD  0.84971 % (at most 2), 5.95 mV at clkbuf_leaf_249__016849_ (168.858, 139.59)
    drop/VSS  1.199 % (at most 2), 8.39 mV at clkbuf_leaf_249__016849_ (168.858, 139.32)
    note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - bb9abfa, earlier grid
     - 8a9af28, this grid
   * - Power at the workload
     - 142 mW
     - 142.2 mW
   * - VDD, worst
     - 3.03%, u_ebuf0.u_macro
     - 0.85%, clkbuf_leaf_249__016849_
   * - VSS, worst
     - 2.89%, u_ebuf3.u_macro
     - 1.20%, clkbuf_leaf_249__016849_
   * - Elastic buffers, VDD and VSS
     - 3.03%, 2.89%
     - 0.70%, 0.93%
   * - Peer-state words, VDD and VSS
     - 2.14%, 2.23%
     - 0.42%, 0.46%
   * - Banks, VDD and VSS
     - 0.61%, 0.58%
     - 0.36%, 0.36%
   * - Standard cells, VDD and VSS
     - 1.01%, 1.11%
     - 0.85%, 1.20%
   * - Router markers (routing check)
     - 0
     - 0
   * - Signal wire length
     - 793,515 um
     - 789,063 um

The worst point now is a clock leaf buffer at the east end of a row that stops at the keep-out of the peer-state
words. The rails there run 5 um to the nearest core M5 strap, because of where the words now stand against the 5.4 um
strap pitch. The earlier grid on the same layout put that buffer at 1.61% on VSS, so the new grid lowered it.

The route stage ended with three markers on M4 (two spacing, one end of line), which the ECO stage's routing cleared.
The final database had none, and sign-off's routing check found no marker, short or open. M7 carried 8% less wire
than at bb9abfa and M5 and M6 about as much, though the placement and routing scripts also differ between the two
builds. The flow's final report gave +26.5 ps of setup slack and +8.3 ps of hold slack.

Sign-off's drc check passed on the same layout. It ran the deck on 134 of the die's 667 windows, some of them over
the elastic buffers and the peer-state words, and found no marker outside the 16 rules that stock blocks break. The
deck was also run on five windows of both layouts chosen around u_ebuf0, u_ebuf3 and the peer-state words, over logic
and over banks, with the same outcome.

Building from synthesis to the final stage took 5 minutes 47 seconds on four threads, the GDS 16 seconds, the four
sign-off checks 13 minutes 43 seconds with four jobs, and the drc check 18 minutes. Each repeated drop analysis took
about 1.7 minutes on one thread.

Not checked
-----------

Sign-off's lvs, timing and electrical checks were not run on this layout, and the deck saw only a fifth of it. The
placed database fails eight items of the floorplan check (each scan chain's end at scan_out), as the default build
folder does with the earlier grid, so they do not come from the grid. The drops rest on the SRAM estimates and
typical-only views, and current density was not judged, since the kit gives no limits.
