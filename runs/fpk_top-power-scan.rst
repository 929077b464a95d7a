Top scan order and supply grid
==============================

These runs closed two open items of the top's sign-off: the slices' scan
inputs, which the layout drove from top flip-flops while the RTL ties them
to the top's ports, and the static drop, which was over the top's 1.5% on
both rails. They use the same slice views as the top's routing record
(checksum ``0ea5b8a84480005f``), and each layout was built with::

  make -o build/fpk_slice/views/views.sums THREADS=8 final-top timing-route-top

Scan order
----------

Top chain *i* now runs from ``scan_in[i]`` straight into chain *i* mod 2 of
slice *i* / 2, as the RTL connects them, and on from the slice's
``scan_out`` through the chain's share of the top's flip-flops to
``scan_out[i]``. The shares are cut by slice column as before. Each is
walked from the slice's ``scan_out`` pin, always to the nearest flip-flop
left, and ends on the flip-flop nearest the port that the register clock
gate does not clock. The equivalence checks now pass (``top-signoff-2``)::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
        macros: 800 of 800 macro inputs proved equal to the RTL

The own scan shift check passes through all 16 chains of 1,920 or 1,921
flip-flops (1,781 in the slice and 139 or 140 in the top)::

  PASS scan shift: 16 chains, 4098 bits out as shifted in

The cost is in the functional mode, where ``scan_in`` now reaches the first
flip-flop of a slice chain with no top flip-flop between. The slice's model
wants the data 102 ps after its clock pin, and the wire from the west edge
to a slice in the east column is 330 to 460 um. With 706 ps outside,
``top-route-9`` missed setup on both chains of the two east columns::

  slack   path
  -40.7   scan_in[6] -> u_slice3/scan_in[0]   5 repeaters, 178 ps from port to pin
  -40.6   scan_in[15] -> u_slice7/scan_in[1]
  -20.8   scan_in[5] -> u_slice2/scan_in[1]

The port is read only in shift, so its functional budget is ours to set.
It is now 470 ps, the least of the functional budgets, and the worst
chain keeps +107.5 ps in ``top-route-14``. The back row's eight scan inputs
moved on the west edge to the level of the channel between the slice rows,
where those slices' scan pins are.

Static drop
-----------

Sign-off draws each slice's current through one node tied to the centre of
each of the slice's M5 supply pin shapes: the short shapes at both ends of a
pin and the full-height strap, 80 points a rail. The current reaches those
points only through the V5 to V7 stacks where the top's M8 straps cross the
pins, 11 stacks a pin with M8 pairs every 10.8 um, and then along the
0.12 um pin at about 4 ohm per um. To find where the drop arises, the same
resistor network was solved with the same loads (within 0.6 mV of sign-off's
figure) and split the worst drops of ``top-signoff-1`` at ``u_slice7``:

.. list-table::
   :header-rows: 1

   * - Part
     - VDD
     - VSS
   * - Bumps to the M8 strap over the pins' south ends
     - 8.1 mV
     - 12.4 mV
   * - Stack and M5 from there to the pin's south end
     - 7.1 mV (3.8 um of M5)
     - 1.6 mV (1.2 um)
   * - Total, own solve (sign-off)
     - 15.3 mV (15.0)
     - 14.0 mV (13.4)

The mesh part was large because the bump arrays started at the die's
south-west corner: the VDD bumps ended 50 um short of the east edge and the
VSS bumps started 50 um north of the south edge, where the back row's pins
end, and M8 and M9 at 1.6 um every 10.8 um are 2.7 ohm a square in each
direction. The local part was large because the VDD straps stood 3.8 um
from the pins' ends.

The trial with M8 and M9 every 5.4 um left a VSS island in the strip
because that pitch is the M6 pitch. Every VSS M8 strap then lay over the
same VDD M6 strap (VSS M8 from 260.88 to 262.48 um over VDD M6 at
261.03 to 261.32 um), and the grid generator leaves out a stack from M5 to
M8 that would cross an M6 strap of the other net. The strip had 428 VDD
stacks and no VSS stack.

The grid now has:

* M8 pairs every 5.768 um, 22 of them to the 126.9 um pitch of the slice
  rows, with the slices' north edges midway between two pairs (0.78 um to
  the nearest strap). The VSS strap covers the south end of every pin and
  the VDD strap lies near the middle, and each pin has 21 stacks a rail.
* M6 pairs every 11.536 um, in every other gap between the M8 pairs, so no
  M8 strap crosses an M6 strap.
* M9 pairs every 5.4 um, so that each pad covers two or three straps.
* Bumps on 40 um arrays for each rail, centred on the die, VDD 11 x 7 and
  VSS 10 x 6, with 16 um pads and feed points every 4 um under them.

Trials of the project's own on the layout of ``top-route-8``, with the grid rebuilt
and each slice at 31.82 mW, before the choice:

.. list-table::
   :header-rows: 1

   * - Grid
     - Bumps
     - VDD
     - VSS
   * - 1.6 um pairs every 10.8 um
     - 50 um, from the corner
     - 2.14%
     - 1.91% (sign-off)
   * - the same
     - 50 um, centred
     - 1.97%
     - 2.01%
   * - the same
     - 45 um, centred
     - 1.54%
     - 1.82%
   * - the same
     - 40 um, centred
     - 1.33%
     - 1.44%
   * - M8 every 5.768 um, M9 every 5.4 um
     - 50 um, centred
     - 0.81%
     - 1.01%
   * - the same
     - 40 um, centred
     - 0.60%
     - 0.81%

Sign-off on ``top-route-14`` (``top-signoff-3``)::

  PASS  ir           2 of 2 items passed
        drop/VDD  0.60429 % (at most 1.5), 4.23 mV at u_slice0 (62.645, 173.771)
        drop/VSS  0.81429 % (at most 1.5), 5.7 mV at u_slice7 (377.126, 47.79)

Of the 5.7 mV of VSS, 4.8 mV is in the mesh, on the M8 strap along the
south edge, which carries the south ends of the back row from the first
row of VSS bumps 33 um north, and 1.0 mV in the stacks and M5.

Timing after the grid change
----------------------------

Three paths needed work once the grid and the chains had moved the
placement:

* In shift, the register port's outputs count from clk's mean arrival, and
  the register clock's branch arrived about 80 ps before it at the fast
  corner. ``top-route-10`` missed hold on 14 of them, by up to 19.8 ps,
  because the repair sees only the functional constraints. The repair now
  also gets clk's reference for hold on those outputs.
* ``rst_n`` to ``qin_ready`` has a window of about 10 ps between setup at
  the slow corner and hold at the fast one (``top-route-11``: -0.1 ps of
  hold). Its two hold buffers are now sized after global routing, for the
  most even split after extraction (``top-route-12`` chose on hold alone and
  missed setup by 0.5 ps).
* Chain 9 ended on ``u_regs.w_strobe[0]``, behind the register clock gate,
  and its path to ``scan_out[9]`` took six hold buffers, which left setup
  at -3.7 ps when timed flat (``top-route-13``). Chains now end outside that
  gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-8``
     - ``top-route-14``
   * - Setup WNS, func, slow / fast
     - +7.2 / +134.8 ps
     - +9.1 / +129.7 ps
   * - Hold WNS, func, slow / fast
     - +13.7 / +3.4 ps
     - +35.4 / +12.2 ps
   * - Hold WNS, shift, slow / fast
     - +13.0 / +3.4 ps
     - +35.6 / +11.2 ps
   * - Flat, func slow setup, func fast hold
     - +22.1, +3.5 ps
     - +6.3, +12.0 ps
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Global route overflow
     - 33 tracks on 33 edges
     - 58 tracks on 57 edges, all with free tracks
   * - Top cells (no fill or taps), area
     - 20,305, 2,625 um2
     - 20,063, 2,606 um2
   * - Hold buffers
     - 2,869
     - 2,853
   * - Design area, utilization
     - 91,980 um2, 83%
     - 91,960 um2, 83%
   * - Static drop VDD / VSS
     - 2.145% / 1.909%
     - 0.604% / 0.814%
   * - equiv, rtl
     - 16 slice scan inputs differ
     - pass

The die is unchanged, 424.71 x 265.95 um.

Not checked
-----------

* These runs were made on the slice of ``slice-signoff-4``, in a copy of
  the project that already held the scan inputs' functional budget of
  470 ps, which the constraints now carry. With 706 ps the layout of
  ``top-route-14`` misses setup on the six east-column chains, by up to
  128.5 ps, because the repair then had no reason to buffer those wires.
* Sign-off counts each slice at the power of the slice's own whole run in
  ``build/signoff/fpk_slice``. In one trial that run had been replaced by
  a partial one, and sign-off then counted each slice at 0 mW with no note,
  and the drop read 0.36%. ``top-signoff-3`` therefore counted each slice
  at 31.817 mW from a power run of the slice's configuration on the same
  layout, and ``make signoff`` now checks that the slice's run holds its
  power figure before the top's run starts.
* Only equiv, rtl, ir, slack and sdc were run. DRC, LVS and the rest of
  the whole sign-off were not.
