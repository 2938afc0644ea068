// Register request bridge

module eth_bridge
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        request_available,
  output logic [7:0]  request_word,
  input  logic [31:0] request_data,
  output logic        request_release,

  output logic        host_req,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic        host_error,
  input  logic [31:0] host_rdata,

  input  logic [47:0] station,

  output logic        reply_valid,
  input  logic        reply_start,
  input  logic        reply_next,
  output logic [7:0]  reply_data,
  output logic        reply_last,
  input  logic        reply_done
);

  typedef enum logic [2:0] {
    B_IDLE,
    B_HEADER,
    B_FETCH,
    B_BUS,
    B_RESULT,
    B_FINISH
  } bridge_state_t;

  // Reply slots
  // Two replies are held, so the next request runs while a reply waits for the transmitter
  // or for the end of a pause. A slot is never read while it is written, so the
  // read-during-write logic is left out.
  (* no_rw_check *) logic [31:0] reply_memory [512];
  logic [1:0]  reply_write_count;
  logic [1:0]  reply_read_count;
  logic [6:0]  reply_operations [2];
  logic        reply_free;
  logic        reply_write;
  logic [8:0]  reply_write_address;
  logic [31:0] reply_write_data;

  assign reply_free = 2'(reply_write_count - reply_read_count) != 2'd2;

  always_ff @(posedge clk) begin
    if (reply_write) reply_memory[reply_write_address] <= reply_write_data;
  end

  // Execute the operations one at a time
  bridge_state_t state;
  logic [2:0]    step;
  logic [47:0]   source;
  logic [15:0]   sequence_number;
  logic [6:0]    count;
  logic [6:0]    operation_index;
  logic [7:0]    operation_code;
  logic [15:0]   operation_address;
  logic [31:0]   operation_data;
  logic          operation_error;
  logic [31:0]   result_data;
  logic          slot;

  assign slot            = reply_write_count[0];
  assign request_release = state == B_FINISH && step == 3'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= B_IDLE;
      step              <= '0;
      request_word      <= '0;
      source            <= '0;
      sequence_number   <= '0;
      count             <= '0;
      operation_index   <= '0;
      operation_code    <= '0;
      operation_address <= '0;
      operation_data    <= '0;
      operation_error   <= 1'b0;
      result_data       <= '0;
      host_req          <= 1'b0;
      host_write        <= 1'b0;
      host_address      <= '0;
      host_wdata        <= '0;
      reply_write         <= 1'b0;
      reply_write_address <= '0;
      reply_write_data    <= '0;
      reply_write_count   <= '0;
      reply_operations[0] <= '0;
      reply_operations[1] <= '0;
    end else begin
      reply_write <= 1'b0;

      case (state)
        B_IDLE: begin
          step <= '0;
          if (request_available && reply_free) begin
            state        <= B_HEADER;
            request_word <= 8'd2;
          end
        end

        // Read source, sequence and count, two clocks behind the address
        B_HEADER: begin
          step <= step + 3'd1;
          case (step)
            3'd0: request_word <= 8'd3;
            3'd1: request_word <= 8'd4;
            3'd2: source[47:16] <= request_data;
            3'd3: source[15:0] <= request_data[31:16];
            default: begin
              sequence_number <= request_data[31:16];
              count           <= request_data[6:0];
              operation_index <= '0;
              request_word    <= 8'd5;
              step            <= '0;
              if (request_data[6:0] == '0) state <= B_FINISH;
              else                         state <= B_FETCH;
            end
          endcase
        end

        B_FETCH: begin
          step <= step + 3'd1;
          case (step)
            3'd0: request_word <= request_word + 8'd1;
            3'd1: ;
            3'd2: begin
              operation_code    <= request_data[31:24];
              operation_address <= request_data[15:0];
            end
            default: begin
              operation_data <= request_data;
              step           <= '0;
              if (operation_code <= 8'd1) begin
                host_req     <= 1'b1;
                host_write   <= operation_code[0];
                host_address <= operation_address;
                host_wdata   <= request_data;
                state        <= B_BUS;
              end else begin
                operation_error <= 1'b1;
                result_data     <= request_data;
                state           <= B_RESULT;
              end
            end
          endcase
        end

        B_BUS: begin
          if (host_ack) begin
            host_req        <= 1'b0;
            operation_error <= host_error;
            result_data     <= host_write ? operation_data : host_error ? '0 : host_rdata;
            state           <= B_RESULT;
          end
        end

        // Write the operation back with its status and data
        B_RESULT: begin
          step        <= step + 3'd1;
          reply_write <= 1'b1;
          if (step == 3'd0) begin
            reply_write_address <= {slot, request_word - 8'd1};
            reply_write_data    <= {operation_code, 7'd0, operation_error, operation_address};
          end else begin
            reply_write_address <= {slot, request_word};
            reply_write_data    <= result_data;
            operation_index     <= operation_index + 7'd1;
            request_word        <= request_word + 8'd1;
            step                <= '0;
            if (operation_index + 7'd1 == count) state <= B_FINISH;
            else                                 state <= B_FETCH;
          end
        end

        // Write the header last, then hand over the reply and free the request
        // The source address is taken after the operations, so a request that changes the
        // board's address is answered from the new one.
        B_FINISH: begin
          step <= step + 3'd1;
          if (step <= 3'd4) begin
            reply_write         <= 1'b1;
            reply_write_address <= {slot, 5'd0, step};
          end
          case (step)
            3'd0:    reply_write_data <= {16'd0, source[47:32]};
            3'd1:    reply_write_data <= source[31:0];
            3'd2:    reply_write_data <= station[47:16];
            3'd3:    reply_write_data <= {station[15:0], ETHERTYPE_REGISTER};
            3'd4:    reply_write_data <= {sequence_number, 9'd0, count};
            default: begin
              reply_operations[slot] <= count;
              reply_write_count      <= reply_write_count + 2'd1;
              state                  <= B_IDLE;
            end
          endcase
        end

        default: state <= B_IDLE;
      endcase
    end
  end

  // Reply source
  // The first byte is frame byte 0 in lane 2 of word 0. The memory is read in two clocks and
  // always one word ahead, so a byte is ready in every clock once the first word is loaded,
  // four clocks after the start and well inside the preamble.
  logic [31:0] reply_read_array;
  logic [31:0] reply_read_data;
  logic [7:0]  source_word;
  logic [31:0] current_word;
  logic [1:0]  lane;
  logic [9:0]  byte_index;
  logic [9:0]  last_index;
  logic [1:0]  loading;
  logic        sending;

  always_ff @(posedge clk) begin
    reply_read_array <= reply_memory[{reply_read_count[0], source_word}];
    reply_read_data  <= reply_read_array;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_read_count <= '0;
      source_word      <= '0;
      current_word     <= '0;
      lane             <= '0;
      byte_index       <= '0;
      last_index       <= '0;
      loading          <= '0;
      sending          <= 1'b0;
    end else begin
      if (reply_start) begin
        sending     <= 1'b1;
        source_word <= '0;
        loading     <= 2'd3;
        last_index  <= 10'd17 + {reply_operations[reply_read_count[0]], 3'b000};
      end else if (loading == 2'd3) begin
        source_word <= 8'd1;
        loading     <= 2'd2;
      end else if (loading == 2'd2) begin
        loading <= 2'd1;
      end else if (loading == 2'd1) begin
        current_word <= reply_read_data;
        lane         <= 2'd2;
        byte_index   <= '0;
        loading      <= 2'd0;
      end else if (reply_next) begin
        lane       <= lane + 2'd1;
        byte_index <= byte_index + 10'd1;
        if (lane == 2'd3) begin
          current_word <= reply_read_data;
          source_word  <= source_word + 8'd1;
        end
      end

      if (reply_done) begin
        sending          <= 1'b0;
        reply_read_count <= reply_read_count + 2'd1;
      end
    end
  end

  assign reply_valid = reply_write_count != reply_read_count && !sending;
  assign reply_data  = current_word[{~lane, 3'b000} +: 8];
  assign reply_last  = byte_index == last_index;

endmodule
