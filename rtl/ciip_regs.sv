// AHB-Lite register block
module ciip_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        config_request,
  output logic        config_hold_fuse_en,
  output logic [2:0]  config_hold_w_force,
  output logic        config_hold_restore,
  output logic        config_superseded,
  input  logic        config_ack,
  input  logic        config_needed,

  output logic        done_request,
  input  logic        done_ack,
  input  logic [31:0] done_count
);

  localparam logic [9:0]  ADDR_ID      = 10'h000;
  localparam logic [9:0]  ADDR_CONFIG  = 10'h001;
  localparam logic [9:0]  ADDR_STATUS  = 10'h002;
  localparam logic [9:0]  ADDR_CU_DONE = 10'h003;
  localparam logic [9:0]  ADDR_SCRATCH = 10'h004;
  localparam logic [31:0] ID_VALUE     = 32'h4349_4950;
  localparam logic [2:0]  CONFIRM_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    RESPONSE_OKAY,
    RESPONSE_WAIT,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND
  } response_t;

  response_t   response;
  logic        config_ack_synced;
  logic        config_needed_synced;
  logic        done_ack_synced;
  logic        transfer;
  logic [9:0]  word_addr;
  logic        write_pending;
  logic [9:0]  write_addr;
  logic        config_fuse_en;
  logic [2:0]  config_w_force;
  logic [31:0] scratch;
  logic        config_send_pending;
  logic        config_reset_send;
  logic        config_pending;
  logic        config_start;
  logic        config_write;
  logic        read_done;
  logic        done_answered;
  logic [2:0]  done_confirm;
  logic        done_read_error;
  logic [31:0] read_value;
  logic [31:0] written_config;

  // Synchronize the core answers
  ciip_sync #(.WIDTH(3)) u_ack_sync (
    .clk      (hclk),
    .data_in  ({config_ack, config_needed, done_ack}),
    .data_out ({config_ack_synced, config_needed_synced, done_ack_synced})
  );

  // Decode the address phase
  // Every access is a word access, and a busy or idle transfer is ignored.
  logic [2:0] unused_address_bits;

  assign unused_address_bits = {haddr[1:0], htrans[0]};
  assign transfer            = hsel & hready & htrans[1];
  assign word_addr           = haddr[11:2];

  // Take write data in the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_addr    <= 10'd0;
    end else begin
      write_pending <= transfer & hwrite;
      if (transfer)
        write_addr <= word_addr;
    end
  end

  assign config_write = write_pending & (write_addr == ADDR_CONFIG);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_fuse_en <= 1'b1;
      config_w_force <= 3'd0;
      scratch        <= 32'd0;
    end else if (write_pending) begin
      if (write_addr == ADDR_CONFIG) begin
        config_fuse_en <= hwdata[0];
        config_w_force <= hwdata[6:4];
      end
      if (write_addr == ADDR_SCRATCH)
        scratch <= hwdata;
    end
  end

  // Send the configuration with held data
  // A transfer starts only when the previous one has fully returned to zero.
  // The restore flag tells the core that this transfer answers its request.
  // The send after hresetn is not shown as pending until it starts, so that
  // STATUS reads its reset value in the first cycle. A start waits out the
  // data phase of a CONFIG write, so that it holds the written value.
  assign config_start = ~config_request
                      & ~config_ack_synced
                      & ~config_write
                      & (config_send_pending | config_reset_send | config_needed_synced);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request      <= 1'b0;
      config_send_pending <= 1'b0;
      config_reset_send   <= 1'b1;
    end else begin
      if (config_start)
        config_request <= 1'b1;
      else if (config_ack_synced)
        config_request <= 1'b0;
      if (config_write)
        config_send_pending <= 1'b1;
      else if (config_start)
        config_send_pending <= 1'b0;
      if (config_start)
        config_reset_send <= 1'b0;
    end
  end

  // Mark an open transfer as superseded by a later write
  // A transfer open through a core reset lands when the reset ends. The core
  // must not take it as its configuration when a write came after its start.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      config_superseded <= 1'b0;
    else if (config_start)
      config_superseded <= 1'b0;
    else if (config_write & config_request)
      config_superseded <= 1'b1;
  end

  assign config_pending = config_request | config_ack_synced | config_send_pending | config_write;

  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_hold_fuse_en <= config_fuse_en;
      config_hold_w_force <= config_w_force;
      config_hold_restore <= config_needed_synced;
    end
  end

  // Read the completion count from the core
  // The answer is held for CONFIRM_CYCLES before it is returned, so that a
  // core reset that began before the answer arrived still ends the read with
  // ERROR. The reset level needs that long to cross.
  assign done_answered   = done_request & done_ack_synced;
  assign done_read_error = (response == RESPONSE_WAIT) & config_needed_synced;
  assign read_done       = (response == RESPONSE_WAIT) & ~config_needed_synced & (done_confirm == 3'd1);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done_request <= 1'b0;
      done_confirm <= 3'd0;
    end else if (done_read_error) begin
      done_request <= 1'b0;
      done_confirm <= 3'd0;
    end else if (done_answered) begin
      done_request <= 1'b0;
      done_confirm <= CONFIRM_CYCLES;
    end else if (done_confirm != 3'd0) begin
      done_confirm <= done_confirm - 3'd1;
    end else if ((response == RESPONSE_WAIT) & ~done_ack_synced) begin
      done_request <= 1'b1;
    end
  end

  // Select read data, with the data phase write forwarded
  assign written_config = {25'd0, hwdata[6:4], 3'd0, hwdata[0]};

  always_comb begin
    read_value = 32'd0;
    case (word_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CONFIG:  read_value = {25'd0, config_w_force, 3'd0, config_fuse_en};
      ADDR_STATUS:  read_value = {30'd0, config_pending, config_needed_synced};
      ADDR_SCRATCH: read_value = scratch;
      default:      read_value = 32'd0;
    endcase
    if (write_pending & (write_addr == word_addr)) begin
      if (write_addr == ADDR_CONFIG)
        read_value = written_config;
      if (write_addr == ADDR_SCRATCH)
        read_value = hwdata;
    end
  end

  // Drive the response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      response  <= RESPONSE_OKAY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
    end else begin
      case (response)
        RESPONSE_WAIT: begin
          if (done_read_error) begin
            response  <= RESPONSE_ERROR_FIRST;
            hresp     <= 1'b1;
          end else if (read_done) begin
            response  <= RESPONSE_OKAY;
            hreadyout <= 1'b1;
            hrdata    <= done_count;
          end
        end
        RESPONSE_ERROR_FIRST: begin
          response  <= RESPONSE_ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          response  <= RESPONSE_OKAY;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (transfer & ~hwrite) begin
            if (word_addr == ADDR_CU_DONE) begin
              response  <= config_needed_synced ? RESPONSE_ERROR_FIRST : RESPONSE_WAIT;
              hreadyout <= 1'b0;
              hresp     <= config_needed_synced;
            end else begin
              hrdata <= read_value;
            end
          end
        end
      endcase
    end
  end

endmodule
