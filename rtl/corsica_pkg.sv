package corsica_pkg;

  localparam int LANES = 4;
  localparam int SUBBANKS = 4;
  localparam int BANKS = 4;
  localparam int SUBBANK_COUNT = BANKS * SUBBANKS;
  localparam int GROUP_SIZE = SUBBANK_COUNT / LANES;

  localparam int CELL_BITS = 256;
  localparam int ADDRESS_BITS = 8;
  localparam int SUBBANK_BITS = 4;
  localparam int HANDLE_BITS = SUBBANK_BITS + ADDRESS_BITS;
  localparam int CELLS_PER_SUBBANK = 256;

  localparam int POINTERS_PER_WORD = 8;
  localparam int WORDS_PER_SUBBANK = CELLS_PER_SUBBANK / POINTERS_PER_WORD;
  localparam int FREE_COUNT_BITS = 9;
  localparam int GROUP_COUNT_BITS = 11;

  localparam int MEMBER_BITS = 2;
  localparam int POINTER_INDEX_BITS = 3;
  localparam int QUEUE_SLOT_BITS = 5;
  typedef logic [POINTERS_PER_WORD-1:0][ADDRESS_BITS-1:0] free_word_t;

  localparam int BANK_SCAN_CHAINS = 2;
  localparam int ALLOC_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + ALLOC_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
