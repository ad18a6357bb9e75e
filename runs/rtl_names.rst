Register names for the comparison with the RTL
==============================================

signoff's ``rtl`` check compares the final netlist with the RTL register by
register, and pairs the registers by name. On run r18's final netlist it left
7,226 of 18,882 registers' next states as different, although ``equiv`` (final
against synthesized) and the bench on both netlists passed. The check's list of
unproved points (``points.txt`` in its folder) held 6,749 unmatched and 477
differing registers, and 873 names that stood on one side only, some of them
with the same name on both sides::

    only in the final netlist: u_engine.u_seq.stage_slot_q[0][4]
    only in the RTL: u_engine.u_seq.stage_slot_q[4]
    only in the final netlist: u_engine.g_lane[0].u_lane.write_entry_q[0]
    only in the RTL: u_engine.g_lane[0].u_lane.write_entry_q[0]

Cause
-----

Two naming steps in synthesis gave flops names that the check's read of the
RTL does not have.

- ``synth``'s memory steps packed small unpacked arrays, such as the
  sequencer's ``stage_slot_q [5]`` and ``stage_tile_q [5]``, the scalar unit's
  ``norm_tile_q`` and the interpolator's ``stage1_*_q``, into one word, and
  ``rename -wire`` named every flop after that word. The RTL's
  ``stage_slot_q[4]`` became ``stage_slot_q[0][4]`` (its D pin reads
  ``stage_slot_q[0][3]`` in ``1_synth.v``).
- After flattening, a flop that drives a port wire has several names, and
  ``opt_clean`` keeps the one first in the alphabet. The sequencer's
  ``issue_q`` flops were named after the top's ``pilot_count``, and the
  register bank's ``noise_var_q`` after ``u_engine.u_seq.wt_noise_var``.

830 flop names of the final netlist were absent from the check's RTL read.
``write_entry_q`` kept its name, but its next state reads the misnamed
``stage_slot_q[0][4]``, so it could not be paired, and nor could the tiles it
enables or anything that reads them. The check's own ABC run proved every
output that it was given (all 725 reduced to 0 on a copy of its ``abc.aig``),
so the verdict came from the pairing, not from a difference found.

Fix
---

``flow/synth.tcl`` now runs ``proc`` and ``memory_map`` before ``synth``, which
maps each array element to flops of its own name, and marks every register's
own wire with an attribute, which ``opt_clean`` prefers over an unmarked alias.
Two registers still lose flops in synthesis: the pilot writer's
``final_index_q`` and the interpolator's ``final_output_q`` are loaded only
with a multiple of four less one and have no reset, so their bits 1 and 0 are
tied to 1. They are listed under ``[[retimed]]`` in ``signoff/zeq.toml`` with
that reason, and what they feed rests on the check's random runs.

Results
-------

``signoff run signoff/zeq.toml --only rtl`` on the synthesized netlist of the
new script, read from a floorplan database (build folder ``zeq-rtltest``, not
routed)::

    FAIL  rtl          7 of 8 items passed, 924 s
            fail pending/*: nothing fails under the pending row zeq:rtl: remove the row
            note: not a full proof: 14 of 58768 compare points rest on 20000 random cycles

=============================== ============== ============== ===========
figure                          r18 final      new synthesis  with listing
=============================== ============== ============== ===========
flop names absent from the RTL  830            2              2
registers differing             7,226          5              0
RTL registers without partner   588            30             30
check time                      1,269 s        448 s          924 s
=============================== ============== ============== ===========

The new synthesis gives 135,822 cells (135,175 before), 17,001.4 um2 of cell
area, 18,779 flops and 23.4% SLVT. The five registers that still differed
before the listing (``u_interp.computing_q``, ``operand_final_q``,
``u_pilot_writer.beat_final_q``, ``frame_err_q``, ``taking_q``) all compare
against the two final indexes. The 30 RTL registers without a partner are
constant or unread bits that synthesis removed (``ratio_product_q[13:0]``,
``booked_q``, the scalar unit's ``*_rows_q``) and the four tied bits; nothing
differs through the others.

Not done
--------

- No routed run carries the new netlist. Its placement, the slice sites (the
  placement script finds the tile registers by name), timing and the check on a
  final netlist are untested beyond CI's placement for wirelength.
- ``u_seq.s1_y_src_q[3:2]`` keep names that the RTL lacks (a 2-bit register
  that synthesis recoded to 4 bits). The check paired around them.
- A standalone proof of the lane multiplier against its RTL timed out after 15
  minutes (``sat -tempinduct`` and ``equiv_simple -seq 2``). 20,000 random
  cycles of the RTL against the unit netlist in Icarus gave no mismatch, which
  is a simulation, not a proof.
