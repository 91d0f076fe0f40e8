# Port budgets of the functional SDC without their reference register
s/ -reference_pin \[get_pins {[^}]*}\]//
