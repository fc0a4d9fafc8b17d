// Register port

module hts_aon_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_ack,
  output logic [63:0] reg_rdata,
  output logic [1:0]  reg_status,
  input  logic        served,
  input  logic        room,
  output logic        push,
  output logic [77:0] push_word,
  input  logic        response,
  input  logic        response_kind,
  input  logic [1:0]  response_status,
  input  logic [63:0] response_data,
  output logic        write_pending,
  output logic        write_enable,
  output logic        write_ctrl,
  input  logic [63:0] id,
  input  logic [63:0] pwr_status,
  input  logic [63:0] pending,
  input  logic [63:0] enable,
  input  logic        convert_enable,
  input  logic [63:0] inflight
);

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] OFF = 2'd1;
  localparam logic [1:0] ERR = 2'd2;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ANSWER = 2'd1,
    WAIT   = 2'd2
  } state_t;

  state_t      state;
  logic        opened;
  logic        open;
  logic        off;
  logic        is_always_on;
  logic        is_writable;
  logic        is_command;
  logic        is_switched_read;
  logic [1:0]  write_status;
  logic        write_ack;
  logic        complete;
  logic        read_start;
  logic [63:0] always_on_data;
  logic [1:0]  answer_status;
  logic [63:0] answer_data;
  logic        response_ready;
  logic [1:0]  status;
  logic [63:0] rdata;
  logic        power_read;

  // Decode the address
  assign is_always_on = reg_addr[11:3] == 9'd0 && reg_addr[2:0] <= 3'd5;
  assign is_writable = reg_addr[11:3] == 9'd0 && reg_addr[2:0] >= 3'd2 && reg_addr[2:0] <= 3'd4;
  assign is_command = reg_addr[11:4] == 8'h04 && reg_addr[3:0] <= 4'hB;
  assign is_switched_read = reg_addr == 12'h080
                         || reg_addr == 12'h081
                         || (reg_addr[11:6] == 6'b000010 && reg_addr[5])
                         || (reg_addr[11:6] == 6'b000011 && !reg_addr[5])
                         || reg_addr[11:8] == 4'h1
                         || reg_addr[11:8] == 4'h2
                         || reg_addr[11:6] == 6'b001100
                         || reg_addr[11:10] == 2'b01;

  // Answer switched accesses OFF unless served
  assign off = !served;

  // Answer writes in the first cycle
  always_comb begin
    write_ack = 1'b1;
    write_status = ERR;
    if (is_command) begin
      write_ack = room || off;
      write_status = off ? OFF : OK;
    end else if (is_writable) begin
      write_status = OK;
    end
  end

  // Acknowledge the access
  // The port opens a cycle after the synchronized reset ends, so reg_ack stays
  // low for two full cycles after reg_rst_n rises. The reset also gates the
  // output, because it asserts between clock edges.
  always_comb begin
    case (state)
      IDLE: complete = reg_req && open && reg_we && write_ack;
      ANSWER: complete = reg_req;
      WAIT: complete = reg_req && (response_ready || off);
      default: complete = 1'b0;
    endcase
  end

  assign reg_ack = complete && !rst;

  // Answer reads by the port's state in the acknowledge cycle
  // Read data is captured at least a cycle before the acknowledge. A switched
  // read completes OFF, and PWR_STATUS[0] reads 0, in every cycle in which a
  // write would get OFF, even if the data was taken while the domain was served.
  assign reg_status = state == IDLE ? write_status
                    : state == WAIT && (!response_ready || off) ? OFF
                    : status;

  assign reg_rdata = state == WAIT && off ? 64'd0 : {rdata[63:1], rdata[0] && !(power_read && off)};

  // Push commands and write always-on registers
  assign read_start = state == IDLE && reg_req && open && !reg_we && is_switched_read && !off && room;

  assign push = state == IDLE && reg_req && open && !off && room && (reg_we ? is_command : is_switched_read);
  assign push_word = {reg_we ? KIND_WRITE : KIND_READ, reg_addr, reg_we ? reg_wdata : 64'd0};

  assign write_pending = state == IDLE && reg_req && open && reg_we && reg_addr == 12'h002;
  assign write_enable = state == IDLE && reg_req && open && reg_we && reg_addr == 12'h003;
  assign write_ctrl = state == IDLE && reg_req && open && reg_we && reg_addr == 12'h004;

  // Select always-on read data
  always_comb begin
    case (reg_addr[2:0])
      3'd0: always_on_data = id;
      3'd1: always_on_data = pwr_status;
      3'd2: always_on_data = pending;
      3'd3: always_on_data = enable;
      3'd4: always_on_data = {63'd0, convert_enable};
      default: always_on_data = inflight;
    endcase
  end

  // Prepare the second-cycle answer
  always_comb begin
    answer_status = ERR;
    answer_data = 64'd0;
    if (is_always_on) begin
      answer_status = OK;
      answer_data = always_on_data;
    end else if (is_switched_read) begin
      answer_status = OFF;
    end
  end

  // Open the port one cycle after the reset, and close it as the reset asserts
  always_ff @(posedge clk) begin
    opened <= !rst;
  end

  assign open = opened && !rst;

  // Track the access
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      status <= OK;
      rdata <= 64'd0;
      response_ready <= 1'b0;
      power_read <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (read_start) begin
            state <= WAIT;
          end else if (reg_req && open && !reg_we && !(is_switched_read && !off)) begin
            state <= ANSWER;
            status <= answer_status;
            rdata <= answer_data;
            power_read <= reg_addr == 12'h001;
          end
        end
        ANSWER: begin
          if (complete) begin
            state <= IDLE;
            rdata <= 64'd0;
            power_read <= 1'b0;
          end
        end
        WAIT: begin
          if (complete) begin
            state <= IDLE;
            rdata <= 64'd0;
            response_ready <= 1'b0;
          end else if (response && !response_kind) begin
            status <= response_status;
            rdata <= response_status == OK ? response_data : 64'd0;
            response_ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
