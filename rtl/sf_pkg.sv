package sf_pkg;

  // address split
  localparam int ADDR_W = 46;
  localparam int LINE_W = 40;
  localparam int SLICES = 8;
  localparam int SLICE_W = 3;
  localparam int SETS = 256;
  localparam int SET_W = 8;
  localparam int TAG_W = 29;
  localparam int WAYS = 8;
  localparam int WAY_W = 3;

  // a slice sees the line address without its slice bits
  localparam int SLINE_W = TAG_W + SET_W;

  // pending table, the sizing parameter (16 to 48 accepted), set from the first synthesis
  localparam int PT_DEPTH = 41;
  localparam int ENTRY_W = 6;
  // write slots that a snapshot of done miss entries may wait before lookups stop opening entries
  localparam int UPDATE_AGE_LIMIT = 32;

  // presence word: two ways of tag, state and parity
  localparam int WAY_BITS = 32;
  localparam int PWORD_W = 64;
  localparam int PMACROS = 4;
  localparam int LRU_BITS = 7;
  localparam int LWORD_W = 28;

  localparam logic [1:0] WAY_INVALID = 2'd0;
  localparam logic [1:0] WAY_PENDING = 2'd1;
  localparam logic [1:0] WAY_VALID = 2'd2;

  // root port request fields
  localparam int STREAM_W = 6;
  localparam int RTAG_W = 14;
  localparam int PORT_W = 2;
  localparam int REQ_W = 96;
  localparam int REQ_ADDR_LSB = 0;
  localparam int REQ_STREAM_LSB = 46;
  localparam int REQ_WRITE_BIT = 52;
  localparam int REQ_NOSNOOP_BIT = 53;
  localparam int REQ_RELAXED_BIT = 54;
  localparam int REQ_TAG_LSB = 55;
  localparam int REQ_ATTR_LSB = 69;
  localparam int REQ_ATTR_W = 25;

  // completion results
  localparam logic [1:0] RESULT_HELD = 2'd0;
  localparam logic [1:0] RESULT_ALLOCATED = 2'd1;
  localparam logic [1:0] RESULT_NOT_ALLOCATED = 2'd2;
  localparam logic [1:0] RESULT_MEMORY = 2'd3;

  // fabric messages
  localparam int SNOOP_ID_W = 12;
  localparam int FAB_IN_W = 64;
  localparam int FAB_OUT_W = 96;
  localparam int BINV_W = 64;
  localparam int DTAG_W = SLICE_W + ENTRY_W;

  // slice lookup request: line, tag, port, stream, write
  localparam int SREQ_W = SLINE_W + RTAG_W + PORT_W + STREAM_W + 1;
  localparam int SREQ_TAG_LSB = SLINE_W;
  localparam int SREQ_PORT_LSB = SREQ_TAG_LSB + RTAG_W;
  localparam int SREQ_STREAM_LSB = SREQ_PORT_LSB + PORT_W;
  localparam int SREQ_WRITE_BIT = SREQ_STREAM_LSB + STREAM_W;

  // slice fabric snoop and answer: line, snoop id
  localparam int SSNP_W = SLINE_W + SNOOP_ID_W;
  localparam int SSNP_ID_LSB = SLINE_W;

  // slice filter snoop: line, entry, write
  localparam int SFSN_W = SLINE_W + ENTRY_W + 1;
  localparam int SFSN_ENTRY_LSB = SLINE_W;
  localparam int SFSN_WRITE_BIT = SLINE_W + ENTRY_W;

  // slice back-invalidate: line, entry, forwarded, snoop id
  localparam int SBINV_W = SLINE_W + ENTRY_W + 1 + SNOOP_ID_W;
  localparam int SBINV_ENTRY_LSB = SLINE_W;
  localparam int SBINV_FWD_BIT = SLINE_W + ENTRY_W;
  localparam int SBINV_ID_LSB = SBINV_FWD_BIT + 1;

  // slice completion: tag, result, stream, write, port, set of the line
  localparam int SCPL_W = RTAG_W + 2 + STREAM_W + 1 + PORT_W + SET_W;
  localparam int SCPL_RESULT_LSB = RTAG_W;
  localparam int SCPL_STREAM_LSB = RTAG_W + 2;
  localparam int SCPL_WRITE_BIT = SCPL_STREAM_LSB + STREAM_W;
  localparam int SCPL_PORT_LSB = SCPL_WRITE_BIT + 1;
  localparam int SCPL_SET_LSB = SCPL_PORT_LSB + PORT_W;

  // queue depths that set the credit counters' reset values
  localparam int SLICE_REQ_DEPTH = 8;
  localparam int SLICE_SNP_DEPTH = 4;
  localparam int TOP_SLICE_FIFO_DEPTH = 2;
  localparam int TOP_CPL_FIFO_DEPTH = 4;
  localparam int CREDIT_W = 4;

  // register map
  localparam int REG_ADDR_W = 5;
  localparam logic [4:0] REG_STATUS = 5'd0;
  localparam logic [4:0] REG_CTRL = 5'd1;
  localparam logic [4:0] REG_WAY_DISABLE = 5'd2;
  localparam logic [4:0] REG_ERR_INJECT = 5'd3;
  localparam logic [4:0] REG_PERR_COUNT = 5'd8;
  localparam logic [4:0] REG_PERR_LOG = 5'd16;

  // scan
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

endpackage
