# Every inverter and buffer of the layout swapped to SLVT, as a late timing repair might
/^COMPONENTS /,/^END COMPONENTS/ s/^\(    - [^ ]* \(INV\|BUF\|CKINV\|HB\)[^ ]*_ASAP7_75t_\)[RL] /\1SL /
