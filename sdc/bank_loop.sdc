# BANK LOOP
# Bins leave the stitch's holding register only in every second cycle, so a bank takes at most one bin
# every two cycles. A bin's read data, operands and forwarding source load at one edge and hold until
# its write two edges later, which make grade-proof proves for every input sequence.
set bank_operands [get_cells {u_stitch.u_bank*.stored_word* u_stitch.u_bank*.value* u_stitch.u_bank*.peak* u_stitch.u_bank*.forward* u_stitch.u_bank*.result*}]
set bank_write_data [get_pins u_stitch.u_bank*.u_mem.u_macro/A_DIN*]
set bank_results [get_pins u_stitch.u_bank*.result*/D]

# The add-or-max drives the macro's write data, which the macro takes two edges after its operands load.
set_multicycle_path 2 -setup -from $bank_operands -to $bank_write_data
# The operands change only at the launch edge, so hold is checked there.
set_multicycle_path 1 -hold -from $bank_operands -to $bank_write_data
# The result register, the forwarding source, loads at the write edge from the same operands.
set_multicycle_path 2 -setup -from $bank_operands -to $bank_results
# Hold of the result register is checked at the launch edge, as for the write data.
set_multicycle_path 1 -hold -from $bank_operands -to $bank_results
