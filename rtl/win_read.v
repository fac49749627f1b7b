// Window read port of one list, shared by the search and the interpolation.
// A request names a window row and a word. We read that word and the next two
// from the three banks in one cycle, each bank at its own address, and rotate
// the three words into order so that the requester sees 18 samples starting
// at column 6*word, four cycles after its request. A row of an 8-wide window
// takes four words instead of five. Only the banks of the words that the
// requester uses are read, and the words of the others come back as zero.
module win_read (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              narrow,
  input              srch_req,
  input              srch_slot,
  input      [4:0]   srch_row,
  input      [2:0]   srch_word,
  input              ip_req,
  input              ip_slot,
  input      [4:0]   ip_row,
  input      [2:0]   ip_word,
  input      [1:0]   ip_words,
  output     [2:0]   br_en,
  output     [20:0]  br_addr,
  input      [191:0] br_data,
  output reg         rd_valid,
  output reg [179:0] rd_data
);

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // requester select
  wire       request = srch_req | ip_req;
  wire       slot = srch_req ? srch_slot : ip_slot;
  wire [4:0] row = srch_req ? srch_row : ip_row;
  wire [2:0] word = srch_req ? srch_word : ip_word;

  // A search read filters samples 3 to 15 or 5 to 17 and so needs all
  // three words.
  wire [1:0] words = srch_req ? 2'd3 : ip_words;

  // Word 5*row (4*row when narrow) lies at address row_base and bank
  // row_bank. Both come from a table to keep the division by three off the
  // path to the bank registers.
  wire [5:0] row_base_table [0:63];
  wire [1:0] row_bank_table [0:63];

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_row_table
      localparam integer WORDS = (entry >= 32) ? 4 : 5;
      localparam integer BASE = (WORDS * (entry % 32)) / 3;
      localparam integer BANK = (WORDS * (entry % 32)) % 3;
      assign row_base_table[entry] = BASE[5:0];
      assign row_bank_table[entry] = BANK[1:0];
    end
  endgenerate

  wire [5:0] row_base = row_base_table[{narrow, row}];
  wire [2:0] position = {1'b0, row_bank_table[{narrow, row}]} + word;

  // Bank k holds the first of the three words at or after the start position
  // that is k mod 3, so its address is row_base plus ceil((position - k) / 3).
  wire [1:0] offset0 = {1'b0, position >= 3'd1} + {1'b0, position >= 3'd4};
  wire [1:0] offset1 = {1'b0, position >= 3'd2} + {1'b0, position >= 3'd5};
  wire [1:0] offset2 = {1'b0, position >= 3'd3} + {1'b0, position >= 3'd6};
  reg  [1:0] first_bank;

  always @(*) begin
    case (position)
      3'd1, 3'd4: first_bank = 2'd1;
      3'd2, 3'd5: first_bank = 2'd2;
      default: first_bank = 2'd0;
    endcase
  end

  wire [5:0] address0 = row_base + {4'd0, offset0};
  wire [5:0] address1 = row_base + {4'd0, offset1};
  wire [5:0] address2 = row_base + {4'd0, offset2};

  // banks of the words in use
  wire [2:0] word_used = {words == 2'd3, words != 2'd1, 1'b1};
  reg  [2:0] bank_used;

  always @(*) begin
    case (first_bank)
      2'd1: bank_used = {word_used[1:0], word_used[2]};
      2'd2: bank_used = {word_used[0], word_used[2:1]};
      default: bank_used = word_used;
    endcase
  end

  assign br_en = {3{request}} & bank_used;
  assign br_addr = {slot, address2, slot, address1, slot, address0};

  // rotation select, aligned with the bank read data
  reg       request_q1;
  reg       request_q2;
  reg       request_q3;
  reg [1:0] first_bank_q1;
  reg [1:0] first_bank_q2;
  reg [1:0] first_bank_q3;
  reg [1:0] words_q1;
  reg [1:0] words_q2;
  reg [1:0] words_q3;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      request_q1 <= 1'b0;
      request_q2 <= 1'b0;
      request_q3 <= 1'b0;
      first_bank_q1 <= 2'd0;
      first_bank_q2 <= 2'd0;
      first_bank_q3 <= 2'd0;
      words_q1 <= 2'd0;
      words_q2 <= 2'd0;
      words_q3 <= 2'd0;
    end else begin
      request_q1 <= request;
      request_q2 <= request_q1;
      request_q3 <= request_q2;
      if (request) begin
        first_bank_q1 <= first_bank;
        words_q1 <= words;
      end
      first_bank_q2 <= first_bank_q1;
      first_bank_q3 <= first_bank_q2;
      words_q2 <= words_q1;
      words_q3 <= words_q2;
    end
  end

  wire [59:0] bank_word [0:2];

  assign bank_word[0] = br_data[59:0];
  assign bank_word[1] = br_data[123:64];
  assign bank_word[2] = br_data[187:128];

  // The selects are one-hot for each word and carry the reset and the word
  // count. A bank left out of the read still holds an older word, which
  // must not pass. The count resets to zero, so the result stays zero from
  // the reset to the first read.
  wire [2:0] first_select = {3{rst_n_q}} & {first_bank_q3 == 2'd2, first_bank_q3 == 2'd1, first_bank_q3 == 2'd0};
  wire [2:0] word_valid = {words_q3 == 2'd3, words_q3[1], words_q3 != 2'd0};
  wire [179:0] rotated;

  genvar place;
  generate
    for (place = 0; place < 3; place = place + 1) begin : g_rotate
      wire [2:0] select = first_select & {3{word_valid[place]}};

      assign rotated[60*place +: 60] = ({60{select[0]}} & bank_word[place])
                                     | ({60{select[1]}} & bank_word[(place + 1) % 3])
                                     | ({60{select[2]}} & bank_word[(place + 2) % 3]);
    end
  endgenerate

  // The bank data and the selects hold between reads, so rd_data needs to
  // load only after a read. Its gate also opens in reset, where the
  // rotation gives zero.
  always @(posedge clk) begin
    if (!rst_n_q) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= request_q3;
    end
  end

  wire read_data_enable = request_q3 || !rst_n_q;
  wire read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    rd_data <= rotated;
  end

  always @(posedge clk) begin
    if (rst_n_q) begin
      assert (!(srch_req && ip_req)) else $error("window read requested by search and interpolation together");
    end
    if (!scan_en && !read_data_enable) begin
      assert (rotated === rd_data) else $error("window read data change behind their closed clock gate");
    end
  end

endmodule
