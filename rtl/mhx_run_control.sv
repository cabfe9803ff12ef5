module mhx_run_control (
  input  logic clk,
  input  logic rst,

  // register levels on aclk
  input  logic [2:0] command_toggle,
  input  logic key_toggle,
  input  logic axi_resetting,
  input  logic run,
  input  logic [7:0] host_enable,
  input  logic [15:0] drain_cycles,
  input  logic [23:0] timeout,

  // initialization and drain
  output logic init_start,
  input  logic init_busy,
  output logic initializing,
  output logic init_pending,
  output logic open,
  output logic drain,
  input  logic [1:0] issue_idle,
  input  logic [1:0] tracker_idle,
  input  logic [1:0] checker_idle,

  // hosts and time-out
  output logic key_fresh,
  output logic [7:0] host_run,
  output logic epoch_tick,

  // clears
  output logic clear_counters,
  output logic clear_log
);

  // first cycle out of reset
  logic reset_tail;
  logic reset_start;
  logic software_start;

  always_ff @(posedge clk) begin
    reset_tail <= rst;
  end

  assign reset_start = reset_tail & !rst;
  assign init_start = reset_start | software_start;

  // command toggles
  // the copies follow the register bits on every cycle, and a change is dropped while a reset or the
  // initialization is in progress, so that no reset of either side can fire a command
  logic [2:0] command_seen;
  logic [2:0] command_change;
  logic command_hold;

  always_ff @(posedge clk) begin
    command_seen <= command_toggle;
  end

  assign command_hold = rst | axi_resetting | init_start | initializing;
  assign command_change = (command_toggle ^ command_seen) & {3{!command_hold}};

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_counters <= 1'b0;
      clear_log <= 1'b0;
    end else begin
      clear_counters <= command_change[1];
      clear_log <= command_change[2];
    end
  end

  // key written since the last initialization
  // a key write during the initialization counts for the next one, so only the resets hold this copy
  logic key_seen;
  logic key_change;
  logic key_written;

  always_ff @(posedge clk) begin
    key_seen <= key_toggle;
  end

  assign key_change = (key_toggle ^ key_seen) & !axi_resetting;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_written <= 1'b0;
      key_fresh <= 1'b0;
    end else if (init_start) begin
      key_written <= 1'b0;
      key_fresh <= key_written | key_change;
    end else if (axi_resetting) begin
      key_written <= 1'b0;
    end else if (key_change) begin
      key_written <= 1'b1;
    end
  end

  // software initialization, held until the block is idle
  logic idle;
  logic launch;

  assign idle = !run & (&issue_idle) & (&tracker_idle) & (&checker_idle) & !drain & !initializing;
  assign launch = (init_pending | command_change[0]) & idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_pending <= 1'b0;
      software_start <= 1'b0;
    end else begin
      init_pending <= (init_pending | command_change[0]) & !launch & !axi_resetting;
      software_start <= launch & !axi_resetting;
    end
  end

  // initialization, then drain
  logic init_done;
  logic [15:0] drain_count;

  assign init_done = initializing & !init_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b0;
    end else if (init_start) begin
      initializing <= 1'b1;
    end else if (init_done) begin
      initializing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      drain <= 1'b0;
      drain_count <= '0;
    end else if (init_done) begin
      open <= 1'b1;
      drain <= drain_cycles != 16'd0;
      drain_count <= drain_cycles;
    end else if (drain) begin
      drain <= drain_count != 16'd1;
      drain_count <= drain_count - 16'd1;
    end
  end

  // host run gate
  // The host registers return to their defaults one aclk edge after the AXI reset is seen here, so
  // host_run falls on that edge and no host takes a request with the default fields.
  logic run_allowed;

  assign run_allowed = run & open & key_fresh & !init_start & !initializing & !init_pending & !drain & !axi_resetting;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_run <= '0;
    end else begin
      host_run <= host_enable & {8{run_allowed}};
    end
  end

  // epoch timer
  // the count is compared with the live register, so a new value applies at once and 0 ticks every cycle like 1
  logic [23:0] epoch_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_count <= 24'd1;
      epoch_tick <= 1'b0;
    end else if (epoch_count >= timeout) begin
      epoch_count <= 24'd1;
      epoch_tick <= 1'b1;
    end else begin
      epoch_count <= epoch_count + 24'd1;
      epoch_tick <= 1'b0;
    end
  end

endmodule
