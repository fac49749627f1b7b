// Window writer of one list. Words of the reference window stream go to the
// three banks in turn, word i of a window to bank i mod 3 at address
// 64*slot + i/3, and slots fill in the order 0, 1, 0, 1 as the sequencer
// frees them. Bit 63 flags the first word of a window, and bits 62 and 61 of
// that word (width 8, height 8) set its length to 135, 95, 108 or 76 words.
// A flagged word that arrives early closes the short window and starts the
// next one, and an unflagged word at the start of a window is dropped with
// the words after it until the next flagged word. The stream is registered
// at the port, and the framing works on the registered word.
module win_write (
  input              clk,
  input              rst_n,
  input              s_valid,
  input      [63:0]  s_data,
  output             s_ready,
  input      [1:0]   slot_free,
  output reg         wr_done,
  output reg         wr_done_slot,
  output reg [1:0]   wr_done_shape,
  output reg         frame_error,
  output     [2:0]   bw_en,
  output     [20:0]  bw_addr,
  output     [191:0] bw_data
);

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Input register. The port ready is a flop that says whether the register
  // will be empty or taken by the writer in the next cycle, so the port meets
  // this register and the ready flop only.
  reg        port_ready_q;
  reg        word_valid;
  reg [63:0] word_data;
  reg        ready_q;

  wire accept = word_valid && ready_q;
  wire word_valid_next = port_ready_q ? s_valid : word_valid && !accept;

  // The port ready samples the reset ahead of rst_n_q, so it is low from the
  // first cycle of the unit reset and the reset fan-out stays off the port.
  assign s_ready = port_ready_q;

  // position in the window: word = 3*address + bank
  reg       slot;
  reg [1:0] bank;
  reg [5:0] address;
  reg       pending;

  wire first_flag = word_data[63];
  // Shape of the window being filled, {w8, h8}, from its first word. Its
  // last word is 3*last_address + last_bank.
  reg [1:0] shape;
  reg [1:0] last_bank;
  reg [5:0] last_address;

  always @(*) begin
    case (shape)
      2'b00: begin
        last_bank = 2'd2;
        last_address = 6'd44;
      end
      2'b01: begin
        last_bank = 2'd1;
        last_address = 6'd31;
      end
      2'b10: begin
        last_bank = 2'd2;
        last_address = 6'd35;
      end
      default: begin
        last_bank = 2'd0;
        last_address = 6'd25;
      end
    endcase
  end

  wire at_start = (bank == 2'd0) && (address == 6'd0);
  wire at_last = (bank == last_bank) && (address == last_address);
  wire target_free = slot ? slot_free[1] : slot_free[0];

  // An early flag closes the window and holds the flagged word until the
  // next slot is free.
  wire write_word = accept && (at_start ? first_flag : !first_flag);
  wire early_flag = accept && !at_start && first_flag;
  wire drop_word = accept && at_start && !first_flag;
  wire write_pending = pending && target_free;
  wire window_done = (write_word && at_last) || early_flag;

  // next position
  reg       slot_next;
  reg [1:0] bank_next;
  reg [5:0] address_next;
  reg       pending_next;

  always @(*) begin
    slot_next = slot;
    bank_next = bank;
    address_next = address;
    pending_next = pending;

    if (write_pending) begin
      bank_next = 2'd1;
      pending_next = 1'b0;
    end else if (window_done) begin
      slot_next = !slot;
      bank_next = 2'd0;
      address_next = 6'd0;
      pending_next = early_flag;
    end else if (write_word) begin
      if (bank == 2'd2) begin
        bank_next = 2'd0;
        address_next = address + 6'd1;
      end else begin
        bank_next = bank + 2'd1;
      end
    end
  end

  // Writer ready for the next cycle. The sequencer clears a slot's free flag
  // only after that slot is done, so a flag read now still holds when ready
  // takes effect.
  wire other_free = slot ? slot_free[0] : slot_free[1];
  reg  ready_next;

  always @(*) begin
    if (pending) begin
      ready_next = target_free;
    end else if (early_flag) begin
      ready_next = 1'b0;
    end else if (write_word && at_last) begin
      ready_next = other_free;
    end else if (at_start && !write_word) begin
      ready_next = target_free;
    end else begin
      ready_next = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      port_ready_q <= 1'b0;
      word_valid <= 1'b0;
      word_data <= 64'd0;
      slot <= 1'b0;
      bank <= 2'd0;
      address <= 6'd0;
      pending <= 1'b0;
      ready_q <= 1'b0;
      shape <= 2'd0;
    end else begin
      port_ready_q <= rst_n && (!word_valid_next || ready_next);
      word_valid <= word_valid_next;
      if (port_ready_q) begin
        word_data <= s_data;
      end
      if (accept && first_flag) begin
        shape <= word_data[62:61];
      end
      slot <= slot_next;
      bank <= bank_next;
      address <= address_next;
      pending <= pending_next;
      ready_q <= ready_next;
    end
  end

  // Bank write registers, shared by the three banks. The data register
  // follows the registered word except while it holds a flagged word for
  // the next slot.
  reg [2:0]  write_bank_q;
  reg [6:0]  write_address_q;
  reg [63:0] write_data_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      write_bank_q <= 3'b000;
      write_address_q <= 7'd0;
      write_data_q <= 64'd0;
    end else begin
      if (write_pending) begin
        write_bank_q <= 3'b001;
        write_address_q <= {slot, 6'd0};
      end else if (write_word) begin
        write_bank_q <= {bank == 2'd2, bank == 2'd1, bank == 2'd0};
        write_address_q <= {slot, address};
      end else begin
        write_bank_q <= 3'b000;
      end
      if (!pending) begin
        write_data_q <= word_data;
      end
    end
  end

  assign bw_en = write_bank_q;
  assign bw_addr = {3{write_address_q}};
  assign bw_data = {3{write_data_q}};

  // Done is delayed one more cycle so that it leaves with the last word's
  // write into the macro.
  reg       done_q;
  reg       done_slot_q;
  reg [1:0] done_shape_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      done_q <= 1'b0;
      done_slot_q <= 1'b0;
      done_shape_q <= 2'd0;
      wr_done <= 1'b0;
      wr_done_slot <= 1'b0;
      wr_done_shape <= 2'd0;
      frame_error <= 1'b0;
    end else begin
      done_q <= window_done;
      if (window_done) begin
        done_slot_q <= slot;
        done_shape_q <= shape;
      end
      wr_done <= done_q;
      if (done_q) begin
        wr_done_slot <= done_slot_q;
        wr_done_shape <= done_shape_q;
      end
      frame_error <= early_flag || drop_word;
    end
  end

  always @(posedge clk) begin
    if (rst_n_q && port_ready_q) begin
      assert (!word_valid || ready_q) else $error("window word replaced before the writer took it");
    end
    if (rst_n_q && write_word) begin
      assert (address < last_address || (address == last_address && bank <= last_bank)) else $error("window word past the length of its shape");
    end
  end

endmodule
