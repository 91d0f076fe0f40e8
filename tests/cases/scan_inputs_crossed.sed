# scan_in[12] and scan_in[13] trade places, so chains 12 and 13 of equal length are fed crossed
s/scan_in\[12\]/scan_in_swap/g
s/scan_in\[13\]/scan_in[12]/g
s/scan_in_swap/scan_in[13]/g
