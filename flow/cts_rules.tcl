# Clock trunk on Metal4 and Metal5 at double width and spacing, to keep the
# insertion delay from the corner pin to the far macros under its limit
create_ndr -name clock_trunk -width {Metal4 0.42 Metal5 0.42} -spacing {Metal4 0.42 Metal5 0.42}
set_wire_rc -clock -layer Metal4
