// Thermal sensor controller and its registers.
// While enabled it starts a conversion once per SENSOR_INTERVAL control cycles, waiting for the running one to end
// first, and the first start follows every enable at once. Each code that ends a conversion it started is kept for
// software and compared with the alarm thresholds, which set the alarm at or above ALARM_HIGH and clear it at or below
// ALARM_LOW.
module dmc_sensor_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        sensor_write,
  input  logic        sensor_read,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  sensor_addr,
  input  logic [31:0] sensor_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] sensor_rdata,

  // sensor
  output logic        sensor_start,
  input  logic [9:0]  temp_code,
  input  logic [9:0]  volt_code,
  input  logic        code_valid,

  output logic        thermal_alarm
);

  localparam logic [5:0] WORD_CONTROL = 6'h00;
  localparam logic [5:0] WORD_INTERVAL = 6'h01;
  localparam logic [5:0] WORD_ALARM_HIGH = 6'h02;
  localparam logic [5:0] WORD_ALARM_LOW = 6'h03;
  localparam logic [5:0] WORD_CODES = 6'h04;
  localparam logic [5:0] WORD_STATUS = 6'h05;

  logic        enable;
  logic [15:0] interval;
  logic [9:0]  alarm_high;
  logic [9:0]  alarm_low;
  logic [9:0]  temperature;
  logic [9:0]  voltage;
  logic        codes_valid;
  logic        converting;
  logic [15:0] elapsed;
  logic [5:0]  word;
  logic        start_due;
  logic        start_pulse;
  logic [31:0] read_value;

  // Byte address bits [1:0] are not decoded
  assign word = sensor_addr[7:2];

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      interval <= 16'd1000;
      alarm_high <= 10'h3FF;
      alarm_low <= 10'h000;
    end else if (sensor_write) begin
      case (word)
        WORD_CONTROL:    enable <= sensor_wdata[0];
        WORD_INTERVAL:   interval <= sensor_wdata[15:0];
        WORD_ALARM_HIGH: alarm_high <= sensor_wdata[9:0];
        WORD_ALARM_LOW:  alarm_low <= sensor_wdata[9:0];
        default:         ;
      endcase
    end
  end

  // Conversion starts
  // elapsed counts the cycles since the last start and saturates. It is held at its limit while the controller is
  // disabled, so the first start after every enable follows at once, or as soon as a running conversion ends.
  assign start_due = enable && !converting && {1'b0, elapsed} + 17'd1 >= {1'b0, interval};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      converting <= 1'b0;
      elapsed <= 16'hFFFF;
    end else begin
      start_pulse <= start_due;
      if (start_due) begin
        converting <= 1'b1;
        elapsed <= 16'd0;
      end else begin
        if (code_valid) begin
          converting <= 1'b0;
        end
        if (!enable) begin
          elapsed <= 16'hFFFF;
        end else if (elapsed != 16'hFFFF) begin
          elapsed <= elapsed + 16'd1;
        end
      end
    end
  end

  // The reset masks a start that is already on its way, so the sensor never takes one in the reset cycle
  assign sensor_start = start_pulse & rst_n;

  // Latest codes and alarm
  // A code is taken only while a conversion that this controller started is running. The sensor has no
  // reset, so it may power up in a conversion, or end one after a reset of the controller, and such a
  // code neither counts as valid nor moves the alarm.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temperature <= 10'd0;
      voltage <= 10'd0;
      codes_valid <= 1'b0;
      thermal_alarm <= 1'b0;
    end else if (code_valid && converting) begin
      temperature <= temp_code;
      voltage <= volt_code;
      codes_valid <= 1'b1;
      if (temp_code >= alarm_high) begin
        thermal_alarm <= 1'b1;
      end else if (temp_code <= alarm_low) begin
        thermal_alarm <= 1'b0;
      end
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (word)
      WORD_CONTROL:    read_value[0] = enable;
      WORD_INTERVAL:   read_value[15:0] = interval;
      WORD_ALARM_HIGH: read_value[9:0] = alarm_high;
      WORD_ALARM_LOW:  read_value[9:0] = alarm_low;
      WORD_CODES:      read_value = {codes_valid, 5'd0, voltage, 6'd0, temperature};
      WORD_STATUS:     read_value[0] = thermal_alarm;
      default:         ;
    endcase
  end

  assign sensor_rdata = sensor_read ? read_value : 32'd0;

endmodule
