# Pointer code of the elastic buffer, one task per depth, and the plain
# reflected code at depth 12 as the check's own negative case (must FAIL)
[tasks]
depth6 good
depth7 good
depth8 good
depth9 good
depth10 good
depth11 good
depth12 good
negative_plain_depth12

[options]
mode prove
depth 1

[engines]
smtbmc z3

[script]
depth6: read_slang -G DEPTH=6 --top eb_gray_props fps_gray_pkg.sv eb_gray_props.sv
depth7: read_slang -G DEPTH=7 --top eb_gray_props fps_gray_pkg.sv eb_gray_props.sv
depth8: read_slang -G DEPTH=8 --top eb_gray_props fps_gray_pkg.sv eb_gray_props.sv
depth9: read_slang -G DEPTH=9 --top eb_gray_props fps_gray_pkg.sv eb_gray_props.sv
depth10: read_slang -G DEPTH=10 --top eb_gray_props fps_gray_pkg.sv eb_gray_props.sv
depth11: read_slang -G DEPTH=11 --top eb_gray_props fps_gray_pkg.sv eb_gray_props.sv
depth12: read_slang -G DEPTH=12 --top eb_gray_props fps_gray_pkg.sv eb_gray_props.sv
negative_plain_depth12: read_slang -G DEPTH=12 --top eb_gray_props fps_gray_pkg.sv eb_gray_props.sv
prep -top eb_gray_props

[files]
good: fps_gray_pkg.sv ../rtl/fps_gray_pkg.sv
negative_plain_depth12: fps_gray_pkg.sv ../tests/cases/gray_plain_reflected_pkg.sv
eb_gray_props.sv
