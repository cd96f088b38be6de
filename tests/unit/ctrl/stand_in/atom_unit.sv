// Stand-in per-atom unit: turns each density word into its low 24 bits, sign-extended.
module atom_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         done,
  input  logic [143:0] weights,
  output logic         au_req,
  output logic         au_we,
  output logic [7:0]   au_addr,
  output logic [383:0] au_wdata,
  input  logic [383:0] au_rdata,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [15:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata
);

  logic        running;
  logic [6:0]  atom;
  logic [2:0]  slot;
  logic [383:0] row0;
  logic [31:0] words [logic [15:0]];
  logic [2:0]  host_delay;

  function automatic logic [383:0] narrow(logic [383:0] row);
    logic [383:0] result;
    for (int w = 0; w < 12; w++) begin
      result[32*w +: 32] = 32'(signed'(row[32*w +: 24]));
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      au_req <= 1'b0;
      host_ack <= 1'b0;
      host_delay <= '0;
    end else begin
      done <= 1'b0;
      au_req <= 1'b0;
      au_we <= 1'b0;
      host_ack <= 1'b0;
      if (start) begin
        running <= 1'b1;
        atom <= '0;
        slot <= '0;
      end else if (running) begin
        slot <= slot + 3'd1;
        case (slot)
          3'd0: begin
            au_req <= 1'b1;
            au_addr <= {atom, 1'b0};
          end
          3'd1: begin
            au_req <= 1'b1;
            au_addr <= {atom, 1'b1};
          end
          3'd3: begin
            row0 <= au_rdata;
          end
          3'd4: begin
            au_req <= 1'b1;
            au_we <= 1'b1;
            au_addr <= {atom, 1'b0};
            au_wdata <= narrow(row0);
          end
          3'd5: begin
            au_req <= 1'b1;
            au_we <= 1'b1;
            au_addr <= {atom, 1'b1};
            au_wdata <= narrow(au_rdata);
          end
          3'd6: begin
            slot <= '0;
            atom <= atom + 7'd1;
            if (atom == 7'd127) begin
              running <= 1'b0;
              done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
      if (host_req) begin
        host_delay <= 3'd3;
        if (host_write) begin
          words[host_addr] = host_wdata;
        end
      end else if (host_delay != 3'd0) begin
        host_delay <= host_delay - 3'd1;
        if (host_delay == 3'd1) begin
          host_ack <= 1'b1;
          host_rdata <= words.exists(host_addr) ? words[host_addr] : 32'd0;
        end
      end
    end
  end

endmodule
