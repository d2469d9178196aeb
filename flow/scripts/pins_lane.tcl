# LANE PINS
# The lanes sit in one row along the south side of the compute band, with the crossbar and the return-path
# adder north of them, so operands, product and clock leave on the north edge. The chain runs west to east
# along the row, so scan_in and scan_en enter on the west edge and scan_out leaves on the east edge.
set_io_pin_constraint -region top:* -pin_names {clk op_a[*] op_b[*] product[*]}
set_io_pin_constraint -region left:* -pin_names {scan_in scan_en}
set_io_pin_constraint -region right:* -pin_names {scan_out}
