# Delay line for the proof of mutant 102: the three SRAM instances give way to input ports for their
# read data, so that the original and the mutated copy read one free value
s/^  output logic              ev_parity_err$/  output logic              ev_parity_err,\
  input  logic [127:0]       ram_low_read,\
  input  logic [127:0]       ram_high_read,\
  input  logic [31:0]        ram_meta_read/
/^  dl_ram_256x128 u_ram_low ($/,/^  );$/c\
  assign ram_rdata_low = ram_low_read;
/^  dl_ram_256x128 u_ram_high ($/,/^  );$/c\
  assign ram_rdata_high = ram_high_read;
/^  dl_ram_256x32 u_ram_meta ($/,/^  );$/c\
  assign ram_rdata_meta = ram_meta_read;
