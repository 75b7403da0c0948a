Top global placement stopped on taps inside the monitor keep-out
================================================================

With the reset constrained, the top's supply check failed::

  [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_47_3_7514/VDD at location (201.042um, 13.230um).
  [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_49_3_7518/VDD at location (201.042um, 13.770um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The keep-out had a placement blockage and routing obstructions on M1 to M7, but its rows
remained. ``tapcell`` cuts rows at macros and not at blockages, so it put a column of
taps in the keep-out, where pdngen had rightly drawn no rails. We now split every row
that crosses the keep-out before ``tapcell``.

The next run left one tap unconnected::

  [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_45_3_7744/VSS at location (201.042um, 12.960um).

That row ends just under the keep-out, and its top rail lies on the keep-out's edge,
where the obstructions remove it. Rows are now cut 1.08 um (four rows) around the
keep-out.

=================================  ==================  ==============  ======================
Top, global placement              Rows kept           Rows cut        Rows cut with margin
=================================  ==================  ==============  ======================
Unconnected tap supply pins        46                  1               0
Supply check                       failed              failed          passed
=================================  ==================  ==============  ======================
