// Data path types, the buffer SECDED code and GF(2^8) scaling
package dp_pkg;

  localparam int TAG_BITS = 3;   // requester number on a bank port

  // buf_clk reset copies that data_path takes, one per sub-block: the job side, the four
  // movers, the parity unit, the two switches, the eight banks, the event side and the
  // registers
  localparam int RESET_COPIES = 18;

  // bank port command
  typedef struct packed {
    logic        we;
    logic [10:0] addr;
    logic [63:0] wdata;
  } bank_cmd_t;

  typedef struct packed {
    logic [2:0] bank;
    bank_cmd_t  cmd;
  } bank_op_t;

  // two frame words side by side, the earlier one in the low half
  typedef struct packed {
    logic        sof;
    logic        eof;
    logic        odd;      // only the low word is valid
    logic [63:0] data;
  } beat_t;

  // parity job as the lanes see it (a fold's source slot is in source_slot[0])
  typedef struct packed {
    logic            fold;
    hba_pkg::op_t    op;
    logic [2:0]      source_count;
    logic [5:0][4:0] source_slot;
    logic [5:0][2:0] source_index;
    hba_pkg::slot_t  p_slot;
    hba_pkg::slot_t  q_slot;
    logic            q_enable;
    logic            fold_p_only;
    logic            fold_q_only;
  } parity_job_t;

  // outbound mover job
  typedef struct packed {
    logic              cpl;
    logic [7:0]        key;     // child for drive out, parent for host out
    logic [6:0]        gen;
    logic [7:0]        block;
    hba_pkg::slot_t    slot;
    hba_pkg::op_t      op;
    hba_pkg::epoch_t   epoch;
    logic [15:0]       cid;
    hba_pkg::status_t  status;
  } out_job_t;

  // SECDED (72,64), Hsiao form
  // Data bit i has check column i of ECC_COLUMNS: the 56 columns of weight three, then the
  // eight rotations of 0x1F, which gives every check bit 26 data bits.
  function automatic logic [63:0][7:0] ecc_columns();
    logic [63:0][7:0] columns;
    logic [7:0] rotated;
    int n;
    columns = '0;
    n = 0;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v[7:0]) == 3) begin
        columns[n] = v[7:0];
        n++;
      end
    end
    rotated = 8'h1F;
    for (int r = 0; r < 8; r++) begin
      columns[56 + r] = rotated;
      rotated = {rotated[6:0], rotated[7]};
    end
    return columns;
  endfunction

  // Icarus takes no packed-array parameter, so column i sits flat in bits 8i+7 to 8i.
  localparam logic [511:0] ECC_COLUMNS = ecc_columns();

  function automatic logic [7:0] ecc_check(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) check ^= ECC_COLUMNS[8*i +: 8];
    end
    return check;
  endfunction

  function automatic logic [71:0] ecc_encode(logic [63:0] data);
    return {ecc_check(data), data};
  endfunction

  function automatic logic [7:0] ecc_syndrome(logic [71:0] word);
    return word[71:64] ^ ecc_check(word[63:0]);
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } ecc_result_t;

  // Syndromes of one flipped bit, a data column or a check bit. The correction flags are
  // one lookup of the syndrome in this set, because synthesis built them from an OR of
  // the 64 column compares, ten LUTs deep into the bank's error flags.
  function automatic logic [255:0] ecc_single_syndromes();
    logic [255:0] single;
    single = '0;
    for (int i = 0; i < 64; i++) single[ECC_COLUMNS[8*i +: 8]] = 1'b1;
    for (int i = 0; i < 8; i++) single[1 << i] = 1'b1;
    return single;
  endfunction

  localparam logic [255:0] ECC_SINGLE = ecc_single_syndromes();

  function automatic ecc_result_t ecc_correct(logic [71:0] word, logic [7:0] syndrome);
    ecc_result_t result;
    logic [63:0] data;
    data = word[63:0];
    for (int i = 0; i < 64; i++) begin
      if (syndrome == ECC_COLUMNS[8*i +: 8]) data[i] = ~word[i];
    end
    result.data = data;
    result.corrected = ECC_SINGLE[syndrome];
    result.uncorrectable = (syndrome != 8'h00) && !ECC_SINGLE[syndrome];
    return result;
  endfunction

  // GF(2^8) with the polynomial 0x11D and g = 2, byte by byte
  function automatic logic [7:0] gf_double(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
  endfunction

  // d * g^power for each of the eight bytes. Stages of g, g^2 and g^4, each taken by one
  // bit of power, map to fewer LUTs than a choice among the eight products.
  function automatic logic [63:0] gf_scale(logic [63:0] d, logic [2:0] power);
    logic [7:0] x;
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      x = d[8*b +: 8];
      if (power[0]) x = gf_double(x);
      if (power[1]) x = gf_double(gf_double(x));
      if (power[2]) x = gf_double(gf_double(gf_double(gf_double(x))));
      result[8*b +: 8] = x;
    end
    return result;
  endfunction

endpackage
