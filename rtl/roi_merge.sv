// ROI merger with the two layer engines and the ping-pong ROI banks.
module roi_merge #(
  parameter int ROIS_PER_SENSOR = 20
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // ROI STREAM
  input  logic [1:0]           ex_valid,
  input  logic [1:0][1:0]      ex_sensor,
  input  logic [1:0][35:0]     ex_rect,
  input  logic                 ex_begin,
  input  logic                 ex_end,
  input  logic [15:0]          ex_trigger,
  input  logic                 ex_list,
  output logic                 accept_packet,

  // BANK STATUS
  output logic [1:0]           bank_full,
  output logic [1:0][15:0]     bank_trigger,
  output logic [1:0]           bank_list,
  output logic [1:0][7:0][5:0] bank_count,
  output logic [1:0][7:0]      bank_over,
  output logic [1:0][8:0]      bank_total,
  input  logic [1:0]           bank_done,

  // BANK READS
  input  logic                 match_rd_en,
  input  logic                 match_rd_bank,
  input  logic [7:0]           match_rd_addr,
  input  logic                 copy_rd_en,
  input  logic                 copy_rd_bank,
  input  logic [7:0]           copy_rd_addr,
  output logic                 copy_rd_grant,
  output logic [47:0]          roi_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    FLUSH,     // last ROIs in stage 2, or the next bank still full
    WRITE,
    LAST,      // last entry read from its layer
    DONE       // last entry in the write register
  } state_t;

  state_t          state;
  logic            write_bank;
  logic [15:0]     packet_trigger;
  logic            packet_list;

  // LAYER ENGINES
  logic [1:0][35:0]     layer_rect;
  logic [1:0][3:0][5:0] layer_count;
  logic [1:0][3:0]      layer_over;
  logic [1:0]           layer_busy;
  logic                 read_enable;
  logic [2:0]           read_sensor;
  logic [4:0]           read_index;
  logic                 clear;

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    merge_layer #(
      .ROIS_PER_SENSOR (ROIS_PER_SENSOR)
    ) u_merge_layer (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .roi_valid   (ex_valid[layer]),
      .roi_sensor  (ex_sensor[layer]),
      .roi_rect    (ex_rect[layer]),
      .clear       (clear),
      .read_enable (read_enable),
      .read_sensor (read_sensor[1:0]),
      .read_index  (read_index),
      .read_rect   (layer_rect[layer]),
      .count       (layer_count[layer]),
      .over        (layer_over[layer]),
      .busy        (layer_busy[layer])
    );
  end

  logic [7:0][5:0] sensor_count;
  logic [7:0]      sensor_over;
  logic [7:0]      sensor_used;

  assign sensor_count = layer_count;
  assign sensor_over  = layer_over;

  always_comb begin
    for (int sensor = 0; sensor < 8; sensor++) begin
      sensor_used[sensor] = (sensor_count[sensor] != 6'd0);
    end
  end

  // READ-OUT ORDER
  // The next sensor with entries after the current one, or the first one
  // when the read-out starts
  logic [7:0] later_used;
  logic [2:0] next_sensor;
  logic       sensor_last;
  logic       index_last;

  always_comb begin
    for (int sensor = 0; sensor < 8; sensor++) begin
      later_used[sensor] = sensor_used[sensor] & ((state != WRITE) | (3'(sensor) > read_sensor));
    end
    next_sensor = '0;
    for (int sensor = 7; sensor >= 0; sensor--) begin
      if (later_used[sensor]) begin
        next_sensor = 3'(sensor);
      end
    end
  end

  assign sensor_last = ~|later_used;
  assign index_last  = ({1'b0, read_index} + 6'd1 == sensor_count[read_sensor]);

  // PACKET CONTROL
  logic bank_free;

  assign bank_free     = ~bank_full[write_bank];
  assign accept_packet = (state == IDLE);
  assign read_enable   = (state == WRITE);
  assign clear         = (state == DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (ex_begin) begin
            state <= ex_end ? FLUSH : FILL;
          end
        end
        FILL: begin
          if (ex_end) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (~|layer_busy && bank_free) begin
            state <= sensor_last ? DONE : WRITE;
          end
        end
        WRITE: begin
          if (index_last && sensor_last) begin
            state <= LAST;
          end
        end
        LAST: begin
          state <= DONE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic packet_clk;

  clock_gate u_packet_gate (
    .clk       (clk),
    .enable    ((state == IDLE) & ex_begin),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_trigger <= ex_trigger;
    packet_list    <= ex_list;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sensor <= '0;
    end else if (state == FLUSH || (state == WRITE && index_last)) begin
      read_sensor <= next_sensor;
    end
  end

  logic read_index_clk;

  clock_gate u_read_index_gate (
    .clk       (clk),
    .enable    (rst | (state == FLUSH) | (state == WRITE)),
    .scan_en   (scan_en),
    .gated_clk (read_index_clk)
  );

  always_ff @(posedge read_index_clk) begin
    if (rst || state == FLUSH || index_last) begin
      read_index <= '0;
    end else begin
      read_index <= read_index + 5'd1;
    end
  end

  // BANK WRITE
  // An entry is requested in WRITE, comes out of its layer one cycle later
  // and is written to the bank in the cycle after that.
  logic        fetch_valid;
  logic [7:0]  fetch_address;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [35:0] write_rect;
  logic [8:0]  write_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetch_valid <= (state == WRITE);
      write_valid <= fetch_valid;
    end
  end

  logic write_total_clk;

  clock_gate u_write_total_gate (
    .clk       (clk),
    .enable    (rst | (state == DONE) | (state == WRITE)),
    .scan_en   (scan_en),
    .gated_clk (write_total_clk)
  );

  always_ff @(posedge write_total_clk) begin
    if (rst || state == DONE) begin
      write_total <= '0;
    end else begin
      write_total <= write_total + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= {read_sensor, read_index};
    write_address <= fetch_address;
    write_rect    <= layer_rect[fetch_address[7]];
  end

  // BANK STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full  <= '0;
      write_bank <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_done[bank]) begin
          bank_full[bank] <= 1'b0;
        end
      end
      if (state == DONE) begin
        bank_full[write_bank] <= 1'b1;
        write_bank            <= ~write_bank;
      end
    end
  end

  // The last entry reaches its bank at the same edge that raises bank_full
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic            status_clk;
    logic [15:0]     trigger;
    logic            list;
    logic [7:0][5:0] count;
    logic [7:0]      over;
    logic [8:0]      total;

    clock_gate u_status_gate (
      .clk       (clk),
      .enable    ((state == DONE) & (write_bank == 1'(bank))),
      .scan_en   (scan_en),
      .gated_clk (status_clk)
    );

    always_ff @(posedge status_clk) begin
      trigger <= packet_trigger;
      list    <= packet_list;
      count   <= sensor_count;
      over    <= sensor_over;
      total   <= write_total;
    end

    assign bank_trigger[bank] = trigger;
    assign bank_list[bank]    = list;
    assign bank_count[bank]   = count;
    assign bank_over[bank]    = over;
    assign bank_total[bank]   = total;
  end

  // ROI BANKS
  // A match read takes the port, and a copy read waits for a cycle without
  // one. The merger only writes a bank that is not full, which no reader uses.
  logic             match_read;
  logic             copy_read;
  logic             read_bank;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][7:0]  bank_address;
  logic [1:0][47:0] bank_data;

  assign match_read    = match_rd_en;
  assign copy_read     = copy_rd_en & ~match_rd_en;
  assign copy_rd_grant = copy_read;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = write_valid & (write_bank == 1'(bank));
      bank_read[bank]  = (match_read & (match_rd_bank == 1'(bank)))
                       | (copy_read & (copy_rd_bank == 1'(bank)));
      if (bank_write[bank]) begin
        bank_address[bank] = write_address;
      end else if (match_read) begin
        bank_address[bank] = match_rd_addr;
      end else begin
        bank_address[bank] = copy_rd_addr;
      end
    end
  end

  sram_1p_256x48 u_bank0 (
    .clk     (clk),
    .en      (bank_write[0] | bank_read[0]),
    .wr      (bank_write[0]),
    .addr    (bank_address[0]),
    .wr_data ({12'h000, write_rect}),
    .wr_mask ({48{1'b1}}),
    .rd_data (bank_data[0])
  );

  sram_1p_256x48 u_bank1 (
    .clk     (clk),
    .en      (bank_write[1] | bank_read[1]),
    .wr      (bank_write[1]),
    .addr    (bank_address[1]),
    .wr_data ({12'h000, write_rect}),
    .wr_mask ({48{1'b1}}),
    .rd_data (bank_data[1])
  );

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|(bank_write & bank_read)));

  always_ff @(posedge clk) begin
    if (match_read || copy_read) begin
      read_bank <= match_read ? match_rd_bank : copy_rd_bank;
    end
  end

  assign roi_rd_data = bank_data[read_bank];

endmodule
