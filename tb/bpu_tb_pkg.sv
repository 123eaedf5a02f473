package bpu_tb_pkg;

  // planted macro faults, one stuck-at-1 read bit at one address of every macro of a type
  bit fault_256x64 = 0;
  bit fault_256x34 = 0;
  bit fault_64x64 = 0;
  int fault_address = 37;
  int fault_bit = 11;

  // words with the valid bit set when the core clock first ran, counted by the macro models
  int dirty_words = 0;

  function automatic logic [63:0] stuck_bits(bit enable, int address);
    if (enable && address == fault_address) return 64'd1 << fault_bit;
    return 64'd0;
  endfunction

endpackage
