// APB slave with the register file and the APB side of both crossings.
module pvf_apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [15:0] zwin,            // configuration snapshot, held for the core
  output logic [15:0] twin,
  output logic        cfg_toggle,
  input  logic        cfg_ack,         // core_clk domain
  output logic        status_req,
  input  logic        status_ack,      // core_clk domain
  input  logic [15:0] events_hold,     // core_clk domain, held while the acknowledge crosses
  input  logic [15:0] truncated_hold,
  input  logic [23:0] dropped_hold,
  input  logic        core_rst         // core_clk domain
);

  localparam logic [31:0] BLOCK_ID = 32'h5056_4631;
  localparam logic [15:0] ZWIN_RESET = 16'h0096;
  localparam logic [15:0] TWIN_RESET = 16'h0064;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_ZWIN = 10'h002;
  localparam logic [9:0] ADDR_TWIN = 10'h003;
  localparam logic [9:0] ADDR_EVENTS = 10'h008;
  localparam logic [9:0] ADDR_DROPPED = 10'h009;

  // CROSSINGS INTO APB
  logic cfg_ack_sync;
  logic status_ack_sync;
  logic core_in_reset;

  pvf_sync u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  pvf_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  pvf_sync u_core_in_reset_sync (
    .clk (clk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // STATUS COPY
  logic [15:0] events_copy;
  logic [15:0] truncated_copy;
  logic [23:0] dropped_copy;

  // DECODE
  logic [9:0]  word_address;
  logic        access;
  logic        mapped;
  logic        writable;
  logic        status_register;
  logic [31:0] read_data;

  assign word_address = paddr[11:2];
  assign access = psel && penable;

  // UNUSED ADDRESS AND DATA BITS
  logic unused_bits;

  assign unused_bits = ^{paddr[1:0], pwdata[31:16]};

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    writable = 1'b0;
    status_register = 1'b0;
    case (word_address)
      ADDR_ID: begin
        read_data = BLOCK_ID;
      end
      ADDR_CTRL: begin
        writable = 1'b1;
      end
      ADDR_ZWIN: begin
        read_data[15:0] = zwin;
        writable = 1'b1;
      end
      ADDR_TWIN: begin
        read_data[15:0] = twin;
        writable = 1'b1;
      end
      ADDR_EVENTS: begin
        read_data = {truncated_copy, events_copy};
        status_register = 1'b1;
      end
      ADDR_DROPPED: begin
        read_data[23:0] = dropped_copy;
        status_register = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // HANDSHAKE STATE
  logic error;
  logic config_write;
  logic status_read;
  logic config_idle;
  logic config_wait;
  logic reload;           // reset values not yet sent
  logic status_pending;
  logic status_done;
  logic status_idle;
  logic complete;

  assign error = !mapped || (pwrite && !writable);
  assign config_write = access && pwrite && writable;
  assign status_read = access && !pwrite && status_register;

  assign config_idle = cfg_toggle == cfg_ack_sync;
  assign status_idle = status_ack_sync == status_req;

  // A configuration access waits while the reset values are still to be sent, and a write also waits for the core
  // to take the previous snapshot.
  assign config_wait = access && writable && (reload || pwrite && !config_idle);
  assign pready = !rst && !config_wait && !(status_read && !status_done && !core_in_reset);
  assign complete = access && pready;

  assign prdata = complete && !error ? read_data : '0;
  assign pslverr = complete && error;

  // CONFIGURATION REGISTERS
  // The registers are also the snapshot that the core loads, so they change only together with the toggle and only
  // once the core has taken the previous snapshot. An APB reset therefore leaves them as they are and loads the
  // reset values as a new snapshot after it ends. The toggle is reset so that four-state simulation starts known,
  // and the core answers that edge like any other, since the registers stand still through the reset.
  always_ff @(posedge clk) begin
    if (rst)
      reload <= 1'b1;
    else if (config_idle)
      reload <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst && reload && config_idle) begin
      zwin <= ZWIN_RESET;
      twin <= TWIN_RESET;
    end else if (config_write && complete) begin
      if (word_address == ADDR_ZWIN)
        zwin <= pwdata[15:0];
      if (word_address == ADDR_TWIN)
        twin <= pwdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_toggle <= 1'b0;
    else if (reload && config_idle || config_write && complete)
      cfg_toggle <= !cfg_toggle;
  end

  // STATUS REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
      status_pending <= 1'b0;
      status_done <= 1'b0;
    end else if (status_read && complete) begin
      status_pending <= 1'b0;
      status_done <= 1'b0;
    end else if (status_pending && status_idle) begin
      status_pending <= 1'b0;
      status_done <= 1'b1;
    end else if (status_read && !status_pending && !status_done && status_idle) begin
      status_req <= !status_req;
      status_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events_copy <= '0;
      truncated_copy <= '0;
      dropped_copy <= '0;
    end else if (status_pending && status_idle) begin
      events_copy <= events_hold;
      truncated_copy <= truncated_hold;
      dropped_copy <= dropped_hold;
    end
  end

endmodule
