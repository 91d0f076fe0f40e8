# The functional constraints with one exception that names no pin of the
# design, which the flow check must refuse
source constraints/tuff_fps_func.sdc

# deliberate test input: this register does not exist
set_false_path -hold -to [get_pins u_no_such_register/D]
