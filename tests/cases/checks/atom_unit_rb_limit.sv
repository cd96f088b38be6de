// Per-atom unit that clamps rb one below 2^32 - 1, for the saturation checks.
module atom_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         done,
  input  logic [143:0] weights,

  // DENSITY BANKS
  output logic         au_req,
  output logic         au_we,
  output logic [7:0]   au_addr,
  output logic [383:0] au_wdata,
  input  logic [383:0] au_rdata,

  // HOST
  input  logic         host_req,
  input  logic         host_write,
  input  logic [15:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata
);

  // SCHEDULE
  // Cycle numbers are counter values within an atom. A request or a multiply
  // decided in cycle n is presented in cycle n + 1.
  localparam int MULTIPLY_LATENCY  = 4;
  localparam int FIRST_DENSITY     = 3;
  localparam int LAST_DENSITY      = FIRST_DENSITY + 47;
  localparam int LAST_GROUP_READ   = FIRST_DENSITY + 5 * 8 - 3;
  localparam int EMBEDDING_READ    = LAST_DENSITY + MULTIPLY_LATENCY + 1;
  localparam int WRITE_SQUARED     = EMBEDDING_READ + 1;
  localparam int ENERGY_ISSUE      = EMBEDDING_READ + 2;
  localparam int FIRST_COEFFICIENT = ENERGY_ISSUE + 1;
  localparam int LAST_COEFFICIENT  = FIRST_COEFFICIENT + 23;
  localparam int WRITE_ENERGY      = ENERGY_ISSUE + MULTIPLY_LATENCY + 1;
  localparam int WRITE_ROW0        = FIRST_COEFFICIENT + 11 + MULTIPLY_LATENCY + 1;
  localparam int WRITE_ROW1        = LAST_COEFFICIENT + MULTIPLY_LATENCY + 1;
  localparam int CYCLES_PER_ATOM   = WRITE_ROW1 + 1;

  // done is high this many cycles after the cycle of start
  localparam int ATOM_PHASE_CYCLES = 128 * CYCLES_PER_ATOM + 2;

  typedef enum logic [1:0] {
    OP_WEIGHT,       // -v = RNE(-w * r16, 12)
    OP_SQUARE,       // rb -= RNE(-v * r16, 16)
    OP_ENERGY,       // E = Fv + RNE(Fs * nf, 15)
    OP_COEFFICIENT   // a = SAT(RNE(Fs * -v, 20))
  } operation_t;

  logic               running;
  logic [6:0]         atom;
  logic [6:0]         counter;
  logic               last_write;

  logic [6:0]         density_step;
  logic [4:0]         next_slot;         // slot of the counter's value, registered
  logic               issue_valid;
  operation_t         issue_op;
  logic [4:0]         issue_slot;
  logic [1:0]         issue_word;
  logic [23:0]        issue_pick;        // one-hot read of word_store
  logic [8:0]         weight_pick;       // one-hot weight class
  logic [15:0]        weight_term [9];
  logic signed [15:0] issue_weight;      // w of the slot's class

  logic signed [23:0] group_buffer [4];  // r16 of the group's words
  logic               group_read;
  logic [1:0]         read_bank;
  logic [2:0]         read_delay;        // group reads in flight
  logic [1:0]         bank_delay [2];
  logic [2:0]         bank_pick [2];     // one-hot bank, two copies
  logic signed [31:0] bank_word [4];
  logic signed [23:0] r16;
  logic [27:0]        pick_group [6];
  logic [27:0]        picked_word;
  logic signed [31:0] slope;            // Fs
  logic signed [31:0] value;            // Fv

  logic               s1_valid;
  operation_t         s1_op;
  logic [4:0]         s1_slot;
  logic signed [27:0] operand_b;
  logic [13:0]        recode_one;
  logic [13:0]        recode_two;
  logic [13:0]        recode_negative;
  logic signed [31:0] s1_a;
  logic [13:0]        s1_one;           // Booth digits of the second operand
  logic [13:0]        s1_two;
  logic [13:0]        s1_negative;
  logic [59:0]        partial_sum;
  logic [59:0]        partial_carry;

  logic               s2_valid;
  operation_t         s2_op;
  logic [4:0]         s2_slot;
  logic [59:0]        s2_sum;
  logic [59:0]        s2_carry;
  logic signed [47:0] addend;
  logic signed [59:0] product;

  logic               s3_valid;
  operation_t         s3_op;
  logic [4:0]         s3_slot;
  logic signed [59:0] s3_sum;
  logic               s3_value_odd;

  logic signed [27:0] weighted_negated;
  logic signed [33:0] square_term;
  logic signed [31:0] energy_next;
  logic signed [39:0] coefficient_rounded;
  logic signed [23:0] coefficient;

  logic signed [27:0] word_store [24];  // -v, then a
  logic signed [39:0] rb_sum;
  logic [31:0]        squared;
  logic [21:0]        squared_clamped;
  logic [31:0]        density_squared;  // rb2
  logic [14:0]        fraction;         // nf
  logic [31:0]        energy;           // E

  logic               embedding_request;
  logic               embedding_ce;
  logic               embedding_we;
  logic [6:0]         embedding_addr;
  logic [63:0]        embedding_wdata;
  logic [63:0]        embedding_rdata;
  logic [5:0]         row_select;        // copies of au_addr[0]
  logic               derivative_write;
  logic               derivative_request;
  logic               derivative_ce;
  logic               derivative_we;
  logic [7:0]         derivative_addr;
  logic               derivative_energy;
  logic [63:0]        derivative_wdata;
  logic [63:0]        derivative_rdata;

  logic               host_pending;
  logic               host_start;
  logic [2:0]         host_step;
  logic               host_derivative;
  logic               host_modify;
  logic [63:0]        host_row;
  logic               bank_request;
  logic               bank_write;

  // WEIGHT CLASS
  // Word k = 8b + 4r + w lies in bank b, row r, position w. The unit keeps the
  // words in bank row order: slot = 12r + 4b + w.
  function automatic logic [3:0] weight_class(input logic [4:0] slot);
    logic       row;
    logic [3:0] place;
    logic [4:0] k;
    row = slot >= 5'd12;
    place = row ? 4'(slot - 5'd12) : slot[3:0];
    k = {place[3:2], row, place[1:0]};
    if (k == 5'd0) begin
      return 4'd0;
    end else if (k <= 5'd3) begin
      return 4'd1;
    end else if (k <= 5'd6) begin
      return 4'd2;
    end else if (k <= 5'd9) begin
      return 4'd3;
    end else if (k == 5'd10) begin
      return 4'd4;
    end else if (k <= 5'd13) begin
      return 4'd5;
    end else if (k <= 5'd19) begin
      return 4'd6;
    end else if (k == 5'd20) begin
      return 4'd7;
    end
    return 4'd8;
  endfunction

  // Four weight products, then the squares of the same four words: each -v
  // leaves the multiplier just in time for its square.
  function automatic logic [4:0] slot_of(input logic [6:0] count);
    logic [6:0] density_offset;
    logic [6:0] coefficient_offset;
    density_offset = count - 7'(FIRST_DENSITY);
    coefficient_offset = count - 7'(FIRST_COEFFICIENT);
    if (count <= 7'(LAST_DENSITY)) begin
      return {density_offset[5:3], density_offset[1:0]};
    end else if (count == 7'(ENERGY_ISSUE)) begin
      return '0;
    end
    return coefficient_offset[4:0];
  endfunction

  // SEQUENCER
  // The slot moves with the counter, so that the word and weight selects
  // start from a register and not from the counter's compares.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      atom <= '0;
      counter <= '0;
      next_slot <= slot_of(7'd0);
    end else if (start) begin
      running <= 1'b1;
      atom <= '0;
      counter <= '0;
      next_slot <= slot_of(7'd0);
    end else if (running) begin
      if (counter == 7'(CYCLES_PER_ATOM - 1)) begin
        counter <= '0;
        next_slot <= slot_of(7'd0);
        atom <= atom + 7'd1;
        running <= atom != 7'd127;
      end else begin
        counter <= counter + 7'd1;
        next_slot <= slot_of(counter + 7'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write <= 1'b0;
      done <= 1'b0;
    end else begin
      last_write <= running && atom == 7'd127 && counter == 7'(WRITE_ROW1);
      done <= last_write;
    end
  end

  // ISSUE
  assign density_step = counter - 7'(FIRST_DENSITY);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= running && (
        (counter >= 7'(FIRST_DENSITY) && counter <= 7'(LAST_DENSITY)) ||
        counter == 7'(ENERGY_ISSUE) ||
        (counter >= 7'(FIRST_COEFFICIENT) && counter <= 7'(LAST_COEFFICIENT)));
    end
  end

  always_ff @(posedge clk) begin
    if (counter <= 7'(LAST_DENSITY)) begin
      if (density_step[2]) begin
        issue_op <= OP_SQUARE;
      end else begin
        issue_op <= OP_WEIGHT;
      end
      issue_word <= density_step[1:0];
    end else if (counter == 7'(ENERGY_ISSUE)) begin
      issue_op <= OP_ENERGY;
      issue_word <= '0;
    end else begin
      issue_op <= OP_COEFFICIENT;
      issue_word <= '0;
    end
    issue_slot <= next_slot;
  end

  // The word select and the weight are picked here from the slot register, so
  // that the operand registers see only a short select.
  always_comb begin
    weight_pick = '0;
    for (int k = 0; k < 24; k++) begin
      weight_pick[weight_class(5'(k))] = weight_pick[weight_class(5'(k))] | (next_slot == 5'(k));
    end
    for (int c = 0; c < 9; c++) begin
      weight_term[c] = weights[16 * c +: 16] & {16{weight_pick[c]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 24; k++) begin
      issue_pick[k] <= next_slot == 5'(k);
    end
    issue_weight <= ((weight_term[0] | weight_term[1]) | (weight_term[2] | weight_term[3])) |
                    ((weight_term[4] | weight_term[5]) | (weight_term[6] | weight_term[7])) | weight_term[8];
  end

  // GROUP BUFFER
  // Each group of four words is read again from its bank three cycles before
  // its first multiply, so the unit keeps four density words, not 24.
  assign group_read = running && counter <= 7'(LAST_GROUP_READ) && counter[2:0] == 3'd0;
  assign read_bank = counter[5:3] >= 3'd3 ? 2'(counter[5:3] - 3'd3) : counter[4:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], group_read};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay[0] <= read_bank;
    bank_delay[1] <= bank_delay[0];
  end

  // r16 = SAT_s24(RNE(rho, 4)). The range check runs beside the increment;
  // only 0x7FFFFF rounding up overflows after it.
  function automatic logic [23:0] scaled_density(input logic [31:0] rho);
    logic [27:0] shifted;
    logic        round_up;
    logic [23:0] rounded;
    shifted = rho[31:4];
    round_up = rho[3] && (rho[2:0] != 3'd0 || rho[4]);
    rounded = shifted[23:0] + 24'(round_up);
    if (shifted[27:23] != 5'b00000 && shifted[27:23] != 5'b11111) begin
      return shifted[27] ? 24'h800000 : 24'h7FFFFF;
    end else if (!shifted[23] && rounded[23]) begin
      return 24'h7FFFFF;
    end
    return rounded;
  endfunction

  // Two copies of the bank select, one for words 0 and 1 and one for words 2
  // and 3, so that no select drives all 96 buffer flops. They differ in their
  // load condition, so that synthesis does not merge them.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      bank_pick[0][b] <= bank_delay[1] == 2'(b);
    end
    if (read_delay[1]) begin
      for (int b = 0; b < 3; b++) begin
        bank_pick[1][b] <= bank_delay[1] == 2'(b);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bank_word[j] = (au_rdata[32 * j +: 32] & {32{bank_pick[j / 2][0]}}) |
                     (au_rdata[128 + 32 * j +: 32] & {32{bank_pick[j / 2][1]}}) |
                     (au_rdata[256 + 32 * j +: 32] & {32{bank_pick[j / 2][2]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[2]) begin
      for (int j = 0; j < 4; j++) begin
        group_buffer[j] <= scaled_density(bank_word[j]);
      end
    end
  end

  // OPERANDS
  // The stored word is picked by a balanced AND-OR of the one-hot select.
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      pick_group[g] = ((word_store[4 * g] & {28{issue_pick[4 * g]}}) |
                       (word_store[4 * g + 1] & {28{issue_pick[4 * g + 1]}})) |
                      ((word_store[4 * g + 2] & {28{issue_pick[4 * g + 2]}}) |
                       (word_store[4 * g + 3] & {28{issue_pick[4 * g + 3]}}));
    end
    picked_word = (pick_group[0] | pick_group[1] | pick_group[2]) | (pick_group[3] | pick_group[4] | pick_group[5]);
  end

  assign r16 = group_buffer[issue_word];
  assign value = embedding_rdata[31:0];
  assign slope = embedding_rdata[63:32];

  // STAGE 1
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  // The second operand is Booth recoded before its register, so that the
  // digit selects start the partial products from flops.
  always_comb begin
    case (issue_op)
      OP_WEIGHT: operand_b = -28'(issue_weight);
      OP_ENERGY: operand_b = {13'd0, fraction};
      default:   operand_b = picked_word;
    endcase
  end

  lane_recode #(.BOOTH(28)) u_recode (
    .multiplier (operand_b),
    .one        (recode_one),
    .two        (recode_two),
    .negative   (recode_negative)
  );

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      s1_op <= issue_op;
      s1_slot <= issue_slot;
      if (issue_op == OP_WEIGHT || issue_op == OP_SQUARE) begin
        s1_a <= 32'(r16);
      end else begin
        s1_a <= slope;
      end
      s1_one <= recode_one;
      s1_two <= recode_two;
      s1_negative <= recode_negative;
    end
  end

  // STAGE 2, PARTIAL PRODUCTS IN CARRY-SAVE FORM
  lane_booth_digits #(.MCAND(32), .BOOTH(28), .WIDTH(60)) u_digits (
    .alternate  (1'b0),
    .mcand      (s1_a),
    .one        (s1_one),
    .two        (s1_two),
    .negative   (s1_negative),
    .sum        (partial_sum),
    .carry      (partial_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_slot <= s1_slot;
    s2_sum <= partial_sum;
    s2_carry <= partial_carry;
  end

  // STAGE 3, FINAL ADDITION
  // Half an output LSB for rounding; the energy also adds Fv above the
  // rounding point, from the embedding row that is still held.
  always_comb begin
    case (s2_op)
      OP_WEIGHT: addend = 48'sd2048;
      OP_SQUARE: addend = 48'sd32768;
      OP_ENERGY: addend = {value[31], value, 1'b1, 14'd0};
      default:   addend = 48'sd524288;
    endcase
  end

  assign product = s2_sum + s2_carry + 60'(addend);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_op <= s2_op;
    s3_slot <= s2_slot;
    s3_sum <= product;
    s3_value_odd <= value[0];
  end

  // ROUNDING
  // With half an LSB already added, a tie leaves the low bits zero and
  // rounding to even only clears bit 0.
  assign weighted_negated = {s3_sum[39:13], s3_sum[12] && s3_sum[11:0] != 12'd0};
  assign square_term = {s3_sum[49:17], s3_sum[16] && s3_sum[15:0] != 16'd0};
  assign energy_next = s3_sum[46:15] - 32'(s3_sum[14:0] == 15'd0 && (s3_sum[15] ^ s3_value_odd));
  assign coefficient_rounded = {s3_sum[59:21], s3_sum[20] && s3_sum[19:0] != 20'd0};

  always_comb begin
    if (coefficient_rounded > 40'sd8388607) begin
      coefficient = 24'h7FFFFF;
    end else if (coefficient_rounded < -40'sd8388608) begin
      coefficient = 24'h800000;
    end else begin
      coefficient = coefficient_rounded[23:0];
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (s3_valid && s3_op == OP_WEIGHT) begin
      word_store[s3_slot] <= weighted_negated;
    end
    if (s3_valid && s3_op == OP_COEFFICIENT) begin
      word_store[s3_slot] <= 28'(coefficient);
    end
  end

  always_ff @(posedge clk) begin
    if (running && counter == 7'd0) begin
      rb_sum <= '0;
    end else if (s3_valid && s3_op == OP_SQUARE) begin
      rb_sum <= rb_sum - 40'(square_term);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_op == OP_ENERGY) begin
      energy <= energy_next;
    end
  end

  // EMBEDDING INDEX
  always_comb begin
    if (rb_sum[39]) begin
      squared = '0;
    end else if (rb_sum[38:32] != 7'd0) begin
      squared = 32'hFFFF_FFFE;
    end else begin
      squared = rb_sum[31:0];
    end
    if (squared[31:22] != 10'd0) begin
      squared_clamped = '1;
    end else begin
      squared_clamped = squared[21:0];
    end
  end

  always_ff @(posedge clk) begin
    if (running && counter == 7'(EMBEDDING_READ)) begin
      density_squared <= squared;
      fraction <= squared_clamped[14:0];
    end
  end

  // DENSITY BANK REQUESTS
  assign bank_write = running && (counter == 7'(WRITE_ROW0) || counter == 7'(WRITE_ROW1));
  assign bank_request = group_read || bank_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      au_req <= 1'b0;
      au_we <= 1'b0;
    end else begin
      au_req <= bank_request;
      au_we <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_request) begin
      au_addr <= {atom, bank_write ? counter == 7'(WRITE_ROW1) : counter[5:3] >= 3'd3};
    end
  end

  // Copies of the row bit select the write data, two words each, so that
  // au_addr[0] does not drive all 336 selects.
  for (genvar c = 0; c < 6; c++) begin : g_row_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (bank_request) begin
        row_select[c] <= bank_write ? counter == 7'(WRITE_ROW1) : counter[5:3] >= 3'd3;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      au_wdata[32 * j +: 32] = 32'(row_select[j / 2] ? word_store[12 + j] : word_store[j]);
    end
  end

  // HOST ACCESS
  // The host is served only while the atom phase is not running.
  assign host_derivative = host_addr[12];
  assign host_start = (host_req || host_pending) && !running && host_step == 3'd0;
  assign host_modify = host_step[2] && host_write && !host_derivative;
  assign host_row = host_derivative ? derivative_rdata : embedding_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending <= 1'b0;
      host_step <= '0;
      host_ack <= 1'b0;
    end else begin
      host_pending <= (host_req || host_pending) && !host_start;
      host_step <= {host_step[1:0], host_start};
      host_ack <= host_step[2];
    end
  end

  always_ff @(posedge clk) begin
    if (host_step[2]) begin
      host_rdata <= host_addr[2] ? host_row[63:32] : host_row[31:0];
    end
  end

  // EMBEDDING TABLE
  assign embedding_request = (running && counter == 7'(EMBEDDING_READ)) || (host_start && !host_derivative) || host_modify;

  always_ff @(posedge clk) begin
    if (rst) begin
      embedding_ce <= 1'b0;
      embedding_we <= 1'b0;
    end else begin
      embedding_ce <= embedding_request;
      embedding_we <= host_modify;
    end
  end

  always_ff @(posedge clk) begin
    if (embedding_request) begin
      embedding_addr <= running ? squared_clamped[21:15] : host_addr[9:3];
    end
  end

  assign embedding_wdata = host_addr[2] ? {host_wdata, embedding_rdata[31:0]} : {embedding_rdata[63:32], host_wdata};

  sram_128x64 u_embedding (
    .clk   (clk),
    .ce    (embedding_ce),
    .we    (embedding_we),
    .addr  (embedding_addr),
    .wdata (embedding_wdata),
    .rdata (embedding_rdata)
  );

  // DERIVATIVE BANK
  assign derivative_write = running && (counter == 7'(WRITE_SQUARED) || counter == 7'(WRITE_ENERGY));
  assign derivative_request = derivative_write || (host_start && host_derivative);

  always_ff @(posedge clk) begin
    if (rst) begin
      derivative_ce <= 1'b0;
      derivative_we <= 1'b0;
    end else begin
      derivative_ce <= derivative_request;
      derivative_we <= derivative_write;
    end
  end

  always_ff @(posedge clk) begin
    if (derivative_request) begin
      derivative_addr <= derivative_write ? {atom, counter == 7'(WRITE_SQUARED)} : host_addr[10:3];
      derivative_energy <= counter == 7'(WRITE_ENERGY);
    end
  end

  assign derivative_wdata = derivative_energy ? {slope, energy} : {32'd0, density_squared};

  sram_256x64 u_derivative (
    .clk   (clk),
    .ce    (derivative_ce),
    .we    (derivative_we),
    .addr  (derivative_addr),
    .wdata (derivative_wdata),
    .rdata (derivative_rdata)
  );

endmodule
