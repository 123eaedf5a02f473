package bpu_tb_pkg;

  // planted macro faults, one stuck-at-1 or stuck-at-0 read bit at one address of every macro of a type
  bit fault_256x64 = 0;
  bit fault_256x34 = 0;
  bit fault_64x64 = 0;
  bit fault_256x64_low = 0;
  bit fault_256x34_low = 0;
  bit fault_64x64_low = 0;
  int fault_address = 37;
  int fault_bit = 11;
  int fault_low_bit = 10;

  // words with the valid bit set when the core clock first ran, counted by the macro models
  int dirty_words = 0;

  function automatic logic [63:0] read_fault(bit enable, bit low, int address, logic [63:0] word);
    if (!enable || address != fault_address) return word;
    if (low) return word & ~(64'd1 << fault_low_bit);
    return word | (64'd1 << fault_bit);
  endfunction

endpackage
