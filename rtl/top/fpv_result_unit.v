// Result queue and log

module fpv_result_unit (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        verdict_valid,
  input  wire [63:0] verdict,

  output reg  [63:0] res_data,
  output reg         res_valid,
  input  wire        res_ready,

  input  wire        log_req,
  input  wire [7:0]  log_addr,
  output reg         log_ack,
  output wire [63:0] log_rdata,

  output reg  [7:0]  log_ptr,
  output reg  [8:0]  log_count,
  output reg  [63:0] last_result,
  output reg         res_drop
);

  localparam READ_IDLE  = 2'd0;
  localparam READ_MACRO = 2'd1;
  localparam READ_PINS  = 2'd2;
  localparam READ_ACK   = 2'd3;

  reg        new_valid;
  reg [63:0] new_result;

  reg [63:0] queue1;
  reg [63:0] queue2;
  reg [63:0] queue3;
  reg [2:0]  count;

  reg        log_en;
  reg        log_write;
  reg [7:0]  log_index;
  reg [63:0] log_wdata;
  reg [1:0]  read_state;
  reg [63:0] log_capture;

  wire [63:0] log_dout;

  // Register the verdict where it enters the unit. This flag, the log pointer and the log's
  // enables are reset at a clock edge, and the log index is not reset. An asynchronous clear could
  // move the log's pins inside its setup and hold window during a write and spoil a stored entry.
  always @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= verdict_valid;
    end
  end

  always @(posedge clk) begin
    if (verdict_valid) begin
      new_result <= verdict;
    end
  end

  // Queue of four, the head is the output register
  wire pop    = res_valid & res_ready;
  wire accept = new_valid & ((count != 3'd4) | pop);

  // Put the new result behind the last one held, in the slot it takes with or without a pop
  wire insert0 = new_valid & (count == 3'd0);
  wire insert1 = new_valid & (count == 3'd1);
  wire insert2 = new_valid & (count == 3'd2);
  wire insert3 = new_valid & (count == 3'd3);
  wire insert4 = new_valid & (count == 3'd4);

  // Select the shift with res_ready last, since it fans out to every queue bit
  wire [63:0] hold0  = insert0 ? new_result : res_data;
  wire [63:0] hold1  = insert1 ? new_result : queue1;
  wire [63:0] hold2  = insert2 ? new_result : queue2;
  wire [63:0] hold3  = insert3 ? new_result : queue3;
  wire [63:0] shift0 = insert1 ? new_result : queue1;
  wire [63:0] shift1 = insert2 ? new_result : queue2;
  wire [63:0] shift2 = insert3 ? new_result : queue3;
  wire [63:0] shift3 = new_result;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= 64'd0;
      queue1    <= 64'd0;
      queue2    <= 64'd0;
      queue3    <= 64'd0;
      count     <= 3'd0;
      res_drop  <= 1'b0;
    end else begin
      res_drop <= new_valid & ~accept;

      if (accept && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !accept) begin
        count <= count - 3'd1;
      end

      if (accept) begin
        res_valid <= 1'b1;
      end else if (pop) begin
        res_valid <= (count != 3'd1);
      end

      if (pop) begin
        res_data <= shift0;
        queue1   <= shift1;
        queue2   <= shift2;
        queue3   <= insert4 ? shift3 : queue3;
      end else begin
        res_data <= hold0;
        queue1   <= hold1;
        queue2   <= hold2;
        queue3   <= hold3;
      end
    end
  end

  // Log every verdict, a verdict that has reached the unit goes ahead of a waiting read
  wire start_read = log_req && (read_state == READ_IDLE) && !new_valid && !verdict_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      log_en      <= 1'b0;
      log_write   <= 1'b0;
      log_ptr     <= 8'd0;
      log_count   <= 9'd0;
      last_result <= 64'd0;
    end else begin
      log_en    <= new_valid | start_read;
      log_write <= new_valid;
      if (new_valid) begin
        log_ptr     <= log_ptr + 8'd1;
        last_result <= new_result;
        if (log_count != 9'd256) begin
          log_count <= log_count + 9'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (new_valid) begin
      log_index <= log_ptr;
      log_wdata <= new_result;
    end else if (start_read) begin
      log_index <= log_addr;
    end
  end

  // Track a read from request to acknowledge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      log_ack    <= 1'b0;
    end else begin
      log_ack <= 1'b0;
      case (read_state)
        READ_IDLE: begin
          if (start_read) begin
            read_state <= READ_MACRO;
          end
        end
        READ_MACRO: begin
          read_state <= READ_PINS;
        end
        READ_PINS: begin
          log_ack    <= 1'b1;
          read_state <= READ_ACK;
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // Capture at the macro pins every cycle, with no gate in front of the register; the word
  // read holds at the macro output until its acknowledge has been taken
  always @(posedge clk) begin
    log_capture <= log_dout;
  end

  assign log_rdata = log_capture;

  fpv_sram_256x64 u_result_log (
    .clk   (clk),
    .en    (log_en),
    .write (log_write),
    .addr  (log_index),
    .wdata (log_wdata),
    .rdata (log_dout)
  );

endmodule
