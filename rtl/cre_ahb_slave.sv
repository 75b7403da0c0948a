// AHB-Lite slave for the register map, with the fabric side of the configuration handshake.
module cre_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        test_mode,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,       // NONSEQ and SEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,       // [31:16] are reserved in every register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CORE SIDE
  input  logic        core_ready,       // core clock domain
  input  logic        acknowledge,      // core clock domain
  input  logic [15:0] read_data,        // core flops, stable while acknowledge is high
  output logic        request,
  output logic        request_write,
  output logic        request_counter,
  output logic [6:0]  request_index,
  output logic [15:0] request_data
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    WRITE_DATA,
    REQUEST_PENDING,
    REQUEST
  } state_t;

  state_t state;
  logic   ready_sync;
  logic   acknowledge_sync;
  logic   transfer;
  logic   mask_address;
  logic   counter_address;
  logic   legal;

  // SYNCHRONIZERS
  // No reset here: the minimum fab_rst_n length flushes both stages.
  cre_sync u_ready_sync (
    .clk       (fab_clk),
    .test_mode (test_mode),
    .data_in   (core_ready),
    .data_out  (ready_sync)
  );

  cre_sync u_acknowledge_sync (
    .clk       (fab_clk),
    .test_mode (test_mode),
    .data_in   (acknowledge),
    .data_out  (acknowledge_sync)
  );

  // ADDRESS DECODE
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mask_address = ahb_haddr[11:9] == 3'b000;
  assign counter_address = (ahb_haddr[11:5] == 7'b0010000) & (ahb_haddr[4:2] <= 3'd4);
  assign legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00) & (mask_address | counter_address);

  // REQUEST FIELDS
  // The fields change only in IDLE, where request is low, and the data only in WRITE_DATA,
  // before request rises.
  always_ff @(posedge fab_clk) begin
    if (state == IDLE && transfer) begin
      request_write <= ahb_hwrite;
      request_counter <= counter_address;
      request_index <= counter_address ? {4'b0000, ahb_haddr[4:2]} : ahb_haddr[8:2];
    end
    if (state == WRITE_DATA) begin
      request_data <= ahb_hwdata[15:0];
    end
  end

  // TRANSFER STATE AND RESPONSE
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= '0;
          if (transfer) begin
            if (!legal || !ready_sync) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (ahb_hwrite) begin
              state <= WRITE_DATA;
              ahb_hreadyout <= 1'b0;
            end else if (counter_address && acknowledge_sync) begin
              state <= REQUEST_PENDING;
              ahb_hreadyout <= 1'b0;
            end else if (counter_address) begin
              state <= REQUEST;
              request <= 1'b1;
              ahb_hreadyout <= 1'b0;
            end
          end
        end

        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

        WRITE_DATA, REQUEST_PENDING: begin
          if (!ready_sync) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= REQUEST_PENDING;
          end else begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end

        REQUEST: begin
          if (!ready_sync) begin
            state <= ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= request_write ? 32'h0 : {16'h0000, read_data};
          end
        end

        default: begin
          state <= IDLE;
          request <= 1'b0;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

endmodule
