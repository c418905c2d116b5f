ECO revision: synthesis against the base
========================================

The ECO revision ``karnali_eco`` (the base's RTL at 3ddc3cd with the patches of f6df0fd) and the base itself were synthesized by the flow's own synthesis, the base with ``make -f flow/flow.mk synth`` into a build folder of its own and the revision with ``make synth-eco``. Both ran side by side with ``FLOW_THREADS=2`` and took 7.4 and 7.3 minutes. The table is the flow's unit report of each.

=========== ============== ========= ========= ======== ==========
Unit        Module         Base      Revision  Flops    Difference
=========== ============== ========= ========= ======== ==========
u_check     kx_check       28,270    28,588    3,929    +318
u_apb       kx_apb         2,749     2,780     561      +31
u_extract   kx_extract     28,417    28,339    2,287    -78
other units                48,502    48,502    7,202    0
total                      107,938   108,209   13,979   +271
=========== ============== ========= ========= ======== ==========

Inside ``kx_check`` the whole difference lies in the first stage, ``kx_check_front`` (7,937 and 8,255 cells), and inside ``kx_apb`` in ``kx_apb_registers`` (1,226 and 1,257). The extractor's RTL is the same in both, yet it came out 78 cells smaller, and its registers' cones are proven equal below. That is the noise of a fresh mapping, so a fresh synthesis of the revision is not the ECO's netlist, and its cell count is no measure of the ECO's size.

Registers
---------

Both netlists have the same 13,979 registers under the same names. The operation's RESERVED bit, ``op_errors[13]``, is a register in the base already, which loads a constant there. Synthesis keeps it, since every register keeps its name and the constant comes from another module.

``make registers-eco`` flattens both netlists into gates, finds the registers and outputs whose next-state cones are equal gate for gate, and checks the rest by equivalence in Yosys, with the nets that both netlists share as cut points. 12,628 of the registers have equal cones, and of the 1,351 registers and one output that ABC mapped differently, exactly three change their next state. The check took 16 minutes.

=================================== ============================================================================
Register                            Change
=================================== ============================================================================
``u_check.u_front.op_v_ok``         Cleared for a reserved declaration
``u_check.u_front.op_errors[13]``   Set for a reserved declaration that the base would apply
``u_apb.u_registers.apb_prdata[0]`` Bit 0 of ID, which reads 1 in the revision
=================================== ============================================================================

No binding register of the scope changes, and the accept term and the namespace recurrence are those of the base.

The ECO's size
--------------

Every input of the new terms is already the D input of a register in the base: ``op_v_decl``, ``op_v_flags[3:0]``, ``op_v_uri``, ``op_v`` and ``op_v_ok`` itself. Those inputs carry the new operation only while ``take`` is high, so the new terms are gated by ``take`` as well. Taken from there, the change needs a compare of ``op_v_uri``'s input with 0x02E, the rule's OR of five terms, one gate on ``op_v_ok``'s input and one on ``op_errors[13]``'s, and one more term on ``apb_prdata[0]``'s input for the ID. We count about 20 gates and no register. This is an estimate from the netlists, not a count from an ECO run, which is the ECO flow's to make.
