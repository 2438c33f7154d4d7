// Active bank, read window and operator macro access.
// At a vector's read-stage decision we swap the active bank if its pair 0 carried a marker, reload the
// bank-usable flag, and, for a well-formed vector, capture its peak columns, peak flags, bank and
// correction decision once. Those values open an 8-cycle window that addresses {column, pair} from a
// register and registers the operator words at the lanes. Load writes go to the standby bank in both lane
// copies, and a write to the active bank or to the bank of an open read window is dropped.
module cfr_bank_control #(
  parameter int PEAKS = 2
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   load_valid,
  input  logic                   load_bank,
  input  logic [6:0]             load_addr,
  input  logic [47:0]            load_data,
  input  logic [1:0]             cfg_bank_valid,
  input  logic                   stage6_last,
  input  logic                   stage6_enable,
  input  logic                   stage9_last,
  input  logic                   stage13_hop,
  input  logic [7:0]             peak_columns,
  input  logic [1:0]             peak_found,
  output logic [2*PEAKS-1:0]     ram_enable,
  output logic [2*PEAKS-1:0]     ram_write,
  output logic [14*PEAKS-1:0]    ram_address,
  output logic [63:0]            ram_write_data,
  input  logic [128*PEAKS-1:0]   ram_read_data,
  output logic [48*PEAKS-1:0]    coefficient,
  output logic [PEAKS-1:0]       stage18_enable,
  output logic [PEAKS-1:0]       stage19_enable,
  output logic                   stage19_apply,
  output logic                   stage20_window,
  output logic                   stat_active_bank,
  output logic                   stat_bypass,
  output logic                   stat_invalid_swap,
  output logic                   stat_write_dropped
);

  // Port registers
  logic        load_valid_reg;
  logic        load_bank_reg;
  logic [6:0]  load_address_reg;
  logic [47:0] load_data_reg;
  logic [1:0]  bank_valid_reg;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_valid_reg <= 1'b0;
      bank_valid_reg <= 2'b00;
    end else begin
      load_valid_reg <= load_valid;
      bank_valid_reg <= cfg_bank_valid;
    end
  end

  always_ff @(posedge clock) begin
    load_bank_reg    <= load_bank;
    load_address_reg <= load_addr;
    load_data_reg    <= load_data;
  end

  // Swap and read-stage decision
  logic       active_bank;
  logic       bypass;
  logic       invalid_swap;
  logic       read_start;
  logic       next_bank;
  logic       next_usable;
  logic [7:0] read_columns;
  logic [1:0] read_found;
  logic       read_bank;
  logic       read_correct;

  assign next_bank   = active_bank ^ stage13_hop;
  assign next_usable = stage13_hop ? bank_valid_reg[next_bank] : ~bypass;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active_bank  <= 1'b0;
      bypass       <= 1'b1;
      invalid_swap <= 1'b0;
      read_start   <= 1'b0;
    end else begin
      active_bank  <= next_bank;
      bypass       <= ~next_usable;
      invalid_swap <= stage13_hop & ~bank_valid_reg[next_bank];
      read_start   <= stage6_last;
    end
  end

  always_ff @(posedge clock) begin
    if (stage6_last) begin
      read_columns <= peak_columns;
      read_found   <= peak_found;
      read_bank    <= next_bank;
      read_correct <= stage6_enable & next_usable;
    end
  end

  // Address stage
  logic             window;
  logic [2:0]       pair;
  logic             window_next;
  logic [2:0]       pair_next;
  logic [PEAKS-1:0] read_enable;
  logic [6:0]       read_address [PEAKS];
  logic             address_bank;
  logic [19:15]     apply_stage;
  logic [20:16]     window_stage;

  assign window_next = read_start | (window & (pair != 3'd7));
  assign pair_next   = read_start ? 3'd0 : pair + 3'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      window       <= 1'b0;
      read_enable  <= '0;
      apply_stage  <= '0;
      window_stage <= '0;
    end else begin
      window       <= window_next;
      for (int peak = 0; peak < PEAKS; peak++) begin
        read_enable[peak] <= window_next & read_correct & read_found[peak];
      end
      apply_stage  <= {apply_stage[18:15], window_next & read_correct};
      window_stage <= {window_stage[19:16], window};
    end
  end

  always_ff @(posedge clock) begin
    pair         <= pair_next;
    address_bank <= read_bank;
    for (int peak = 0; peak < PEAKS; peak++) begin
      read_address[peak] <= {read_columns[4*peak +: 4], pair_next};
    end
  end

  assign stage19_apply  = apply_stage[19];
  assign stage20_window = window_stage[20];

  // Load writes
  logic write_perform;
  logic write_dropped;

  assign write_perform = load_valid_reg & (load_bank_reg != active_bank) & ~(window & (address_bank == load_bank_reg));

  always_ff @(posedge clock) begin
    if (!reset_n)
      write_dropped <= 1'b0;
    else
      write_dropped <= load_valid_reg & ~write_perform;
  end

  // Macro pins, index 2 * peak + bank
  for (genvar peak = 0; peak < PEAKS; peak++) begin : g_peak
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic write_here;
      logic read_here;

      assign write_here = write_perform & (load_bank_reg == bank[0]);
      assign read_here  = read_enable[peak] & (address_bank == bank[0]);

      assign ram_write[2*peak + bank]             = write_here;
      assign ram_enable[2*peak + bank]            = write_here | read_here;
      assign ram_address[14*peak + 7*bank +: 7]   = write_here ? load_address_reg : read_address[peak];
    end
  end

  assign ram_write_data = {16'd0, load_data_reg};

  // Lane read register
  logic [PEAKS-1:0] read_enable_stage16;
  logic             bank_stage16;

  always_ff @(posedge clock) begin
    if (!reset_n)
      read_enable_stage16 <= '0;
    else
      read_enable_stage16 <= read_enable;
  end

  always_ff @(posedge clock) begin
    bank_stage16 <= address_bank;
  end

  // Bits 63:48 of an operator word are written as zero and never read.
  always_ff @(posedge clock) begin
    for (int peak = 0; peak < PEAKS; peak++) begin
      if (!read_enable_stage16[peak])
        coefficient[48*peak +: 48] <= 48'd0;
      else if (bank_stage16)
        coefficient[48*peak +: 48] <= ram_read_data[128*peak + 64 +: 48];
      else
        coefficient[48*peak +: 48] <= ram_read_data[128*peak +: 48];
    end
  end

  // Lane stage enables
  // A peak's read register holds a word in the cycle after a read and zero otherwise, so its products change
  // only in the two cycles after a read: stage 18 loads after a read and after the zero that follows it, and
  // stage 19 one cycle later. Both also load once after the scalar register, which changes nothing in
  // hardware (the products of a zero word stay zero), but lets a four-state simulation replace the unknown
  // products that a zero word and the first vector's scalar would otherwise leave in place.
  logic [PEAKS-1:0] read_enable_stage17;

  always_ff @(posedge clock) begin
    read_enable_stage17 <= read_enable_stage16;
    stage18_enable      <= read_enable_stage16 | read_enable_stage17 | {PEAKS{stage9_last}};
    stage19_enable      <= stage18_enable;
  end

  // Status
  // The bank flags get port registers of their own, loaded like the flags, so the ports carry no
  // internal load.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stat_active_bank <= 1'b0;
      stat_bypass      <= 1'b1;
    end else begin
      stat_active_bank <= next_bank;
      stat_bypass      <= ~next_usable;
    end
  end

  assign stat_invalid_swap  = invalid_swap;
  assign stat_write_dropped = write_dropped;

endmodule
