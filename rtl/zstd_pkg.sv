package zstd_pkg;

  // sizing
  localparam int COPY_BYTES = 8;
  localparam int FRAME_BYTES = 2048;

  // error codes, as reported in LAST_ERROR
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_MAGIC = 4'd1;
  localparam logic [3:0] ERR_RESERVED = 4'd2;
  localparam logic [3:0] ERR_DICTIONARY = 4'd3;
  localparam logic [3:0] ERR_CHECKSUM = 4'd4;
  localparam logic [3:0] ERR_SIZE = 4'd5;
  localparam logic [3:0] ERR_BLOCK_TYPE = 4'd6;
  localparam logic [3:0] ERR_TRUNCATED = 4'd7;
  localparam logic [3:0] ERR_EXCESS_INPUT = 4'd8;
  localparam logic [3:0] ERR_HUFFMAN = 4'd9;
  localparam logic [3:0] ERR_FSE = 4'd10;
  localparam logic [3:0] ERR_OFFSET = 4'd11;
  localparam logic [3:0] ERR_OUTPUT_OVERFLOW = 4'd12;
  localparam logic [3:0] ERR_ABORTED = 4'd13;
  localparam logic [3:0] ERR_CORRUPT = 4'd14;
  localparam logic [3:0] ERR_KEEP = 4'd15;

  // block and literals section types
  localparam logic [1:0] BLOCK_RAW = 2'd0;
  localparam logic [1:0] BLOCK_RLE = 2'd1;
  localparam logic [1:0] BLOCK_COMPRESSED = 2'd2;
  localparam logic [1:0] LITERALS_RAW = 2'd0;
  localparam logic [1:0] LITERALS_RLE = 2'd1;
  localparam logic [1:0] LITERALS_COMPRESSED = 2'd2;
  localparam logic [1:0] LITERALS_TREELESS = 2'd3;

  // sequence table modes
  localparam logic [1:0] TABLE_PREDEFINED = 2'd0;
  localparam logic [1:0] TABLE_RLE = 2'd1;
  localparam logic [1:0] TABLE_COMPRESSED = 2'd2;
  localparam logic [1:0] TABLE_REPEAT = 2'd3;

  // literal decoder modes
  localparam logic [1:0] DECODE_HUFFMAN = 2'd0;
  localparam logic [1:0] DECODE_RAW = 2'd1;
  localparam logic [1:0] DECODE_RLE = 2'd2;

  // input buffer readers, in priority order
  localparam int READERS = 10;
  localparam int READER_LITERAL0 = 0;
  localparam int READER_SEQUENCE = 4;
  localparam int READER_FSE_LL = 5;
  localparam int READER_FSE_OF = 6;
  localparam int READER_FSE_ML = 7;
  localparam int READER_HUFFMAN = 8;
  localparam int READER_HEADER = 9;

endpackage
