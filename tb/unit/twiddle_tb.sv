// IFFT twiddle multiplier unit testbench

module twiddle_tb;

  localparam int STAGES      = 3;
  localparam int MAX_SWEEPS  = 256;
  localparam int MAX_CASES   = 16384;
  localparam int MAX_REPORTS = 20;
  localparam int FAULT_STAGE = 1;
  localparam int FAULT_SWEEP = 5;
  localparam int FAULT_BIT   = 19;

  logic                     clk = 1'b0;
  logic [STAGES-1:0][6:0]   position;
  logic [STAGES-1:0][31:0]  sample;
  logic [STAGES-1:0][31:0]  product;
  logic [STAGES-1:0][35:0]  factor;
  logic [STAGES-1:0][53:0]  digits;

  logic [23:0] factor_mem [STAGES*128];
  logic [11:0] sweep_mem [MAX_SWEEPS];
  logic [75:0] case_mem [MAX_CASES];
  logic [31:0] count_mem [2];
  string       folder;
  int          sweeps;
  int          cases;
  int          errors;
  int          checks;
  bit          fault;
  logic [53:0] faulty;

  int          stage_sweeps [STAGES][$];

  // One multiplier for each table, each able to check its real products
  // against the model's factor
  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    if (i == STAGES - 1) begin : gen_form
      ifft_twiddle_span4 u_twiddle (
        .clk      (clk),
        .position (position[i]),
        .sample_q ({2{sample[i]}}),
        .product  (product[i])
      );

      assign factor[i] = u_twiddle.factor;
      assign digits[i] = '0;

      // Terms wr xr, -wi xi, wi xr and wr xi, each completed by its carry
      function automatic string check(longint xr, longint xi, longint wr, longint wi);
        longint seen [4];
        longint model [4];
        model = '{wr * xi, wi * xr, -wi * xi, wr * xr};
        for (int k = 0; k < 4; k++) begin
          seen[k] = longint'(signed'(27'(u_twiddle.terms[k] + 27'(u_twiddle.selects_q[0][5*k+4]))));
        end
        if (seen != model) begin
          return $sformatf("terms %0d %0d %0d %0d, model %0d %0d %0d %0d", seen[3], seen[2], seen[1], seen[0],
                           model[3], model[2], model[1], model[0]);
        end
        return "";
      endfunction
    end else begin : gen_form
      ifft_twiddle #(
        .STAGE (2 * i + 1)
      ) u_twiddle (
        .clk      (clk),
        .position (position[i]),
        .sample_q (sample[i]),
        .product  (product[i])
      );

      assign factor[i] = u_twiddle.factor;
      assign digits[i] = u_twiddle.digits_q;

      // Products k1 = wr (xr + xi), k2 = xr (wi - wr) and k3 = xi (wr + wi)
      function automatic string check(longint xr, longint xi, longint wr, longint wi);
        longint seen [4];
        longint model [4];
        model = '{xr + xi, wr * (xr + xi), xr * (wi - wr), xi * (wr + wi)};
        seen  = '{longint'(signed'(u_twiddle.pair_sum)), longint'(signed'(u_twiddle.k1)),
                  longint'(signed'(u_twiddle.k2)), longint'(signed'(u_twiddle.k3))};
        if (seen != model) begin
          return $sformatf("sum %0d k1 %0d k2 %0d k3 %0d, model %0d %0d %0d %0d", seen[0], seen[1], seen[2], seen[3],
                           model[0], model[1], model[2], model[3]);
        end
        return "";
      endfunction
    end
  end

  task automatic tick();
    clk = 1'b1;
    #1;
    clk = 1'b0;
    #1;
  endtask

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("twiddle_tb: ERROR %s", message);
    end
  endfunction

  // Model factor of a table position, as wr and wi
  function automatic void model_factor(input int stage, input int at, output longint wr, output longint wi);
    wr = longint'(signed'(factor_mem[stage*128+at][23:12]));
    wi = longint'(signed'(factor_mem[stage*128+at][11:0]));
  endfunction

  // Compare every table entry with the model's factors
  task automatic check_tables();
    longint wr;
    longint wi;
    for (int at = 0; at < 128; at++) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        position[stage] = 7'(at);
      end
      #1;
      for (int stage = 0; stage < STAGES; stage++) begin
        model_factor(stage, at, wr, wi);
        if (longint'(signed'(factor[stage][35:24])) != wr || longint'(signed'(factor[stage][23:12])) != wi - wr
            || longint'(signed'(factor[stage][11:0])) != wr + wi) begin
          report($sformatf("stage %0d position %0d: table %h, model wr %0d wi %0d", 2 * stage + 1, at,
                           factor[stage], wr, wi));
        end
        checks++;
      end
    end
    $display("twiddle_tb: %0d table entries checked", 128 * STAGES);
  endtask

  // Sweep every operand of the real products for each distinct factor, all
  // three tables side by side
  task automatic sweep_products();
    int     longest;
    bit     active [STAGES];
    longint wr [STAGES];
    longint wi [STAGES];
    longint real_part;
    longint imag_part;
    string  outcome;

    longest = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      longest = stage_sweeps[stage].size() > longest ? stage_sweeps[stage].size() : longest;
    end

    for (int entry = 0; entry < longest; entry++) begin
      // Load the digits of this entry's factors
      for (int stage = 0; stage < STAGES; stage++) begin
        active[stage] = entry < stage_sweeps[stage].size();
        position[stage] = active[stage] ? 7'(stage_sweeps[stage][entry]) : 7'd0;
        model_factor(stage, position[stage], wr[stage], wi[stage]);
      end
      tick();

      // Flip one digit select on request, to see the check fail
      if (fault && entry == FAULT_SWEEP) begin
        faulty = digits[FAULT_STAGE] ^ (54'd1 << FAULT_BIT);
        force gen_stage[FAULT_STAGE].gen_form.u_twiddle.digits_q = faulty;
        $display("twiddle_tb: fault: stage %0d position %0d digit bit %0d flipped", 2 * FAULT_STAGE + 1,
                 position[FAULT_STAGE], FAULT_BIT);
      end

      // Every sum xr + xi, with xr and xi each taking every value
      for (int sum = -65536; sum <= 65534; sum++) begin
        real_part = longint'(sum) >>> 1;
        imag_part = longint'(sum) - real_part;
        for (int stage = 0; stage < STAGES; stage++) begin
          sample[stage] = {16'(real_part), 16'(imag_part)};
        end
        #1;
        for (int stage = 0; stage < STAGES; stage++) begin
          if (active[stage]) begin
            case (stage)
              0: outcome = gen_stage[0].gen_form.check(real_part, imag_part, wr[stage], wi[stage]);
              1: outcome = gen_stage[1].gen_form.check(real_part, imag_part, wr[stage], wi[stage]);
              default: outcome = gen_stage[2].gen_form.check(real_part, imag_part, wr[stage], wi[stage]);
            endcase
            if (outcome != "") begin
              report($sformatf("stage %0d position %0d, xr %0d xi %0d: %s", 2 * stage + 1, position[stage],
                               real_part, imag_part, outcome));
            end
            checks++;
          end
        end
      end

      if (fault && entry == FAULT_SWEEP) begin
        release gen_stage[FAULT_STAGE].gen_form.u_twiddle.digits_q;
      end
      if (entry % 8 == 7 || entry == longest - 1) begin
        $display("twiddle_tb: swept %0d of %0d factors, %0d errors", entry + 1, longest, errors);
      end
    end
  endtask

  // Check rounded and saturated complex products, one at a time
  task automatic check_products();
    int          stage;
    logic [75:0] record;
    for (int index = 0; index < cases; index++) begin
      record = case_mem[index];
      stage = int'(record[75:72]);
      position[stage] = record[70:64];
      tick();
      sample[stage] = record[63:32];
      tick();
      if (product[stage] !== record[31:0]) begin
        report($sformatf("stage %0d position %0d, x %h: product %h, model %h", 2 * stage + 1, record[70:64],
                         record[63:32], product[stage], record[31:0]));
      end
      checks++;
    end
    $display("twiddle_tb: %0d complex products checked", cases);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "twiddle_tb: no +vectors=FOLDER");
    end
    fault = $test$plusargs("fault");
    $readmemh({folder, "/factors.hex"}, factor_mem);
    $readmemh({folder, "/count.hex"}, count_mem);
    $readmemh({folder, "/sweeps.hex"}, sweep_mem);
    $readmemh({folder, "/products.hex"}, case_mem);
    sweeps = int'(count_mem[0]);
    cases  = int'(count_mem[1]);
    if (sweeps == 0 || sweeps > MAX_SWEEPS || cases == 0 || cases > MAX_CASES) begin
      $fatal(1, "twiddle_tb: %0d factors and %0d products in %s", sweeps, cases, folder);
    end
    for (int index = 0; index < sweeps; index++) begin
      stage_sweeps[sweep_mem[index][11:8]].push_back(int'(sweep_mem[index][6:0]));
    end
    $display("twiddle_tb: %0d, %0d and %0d distinct factors in stages 1, 3 and 5, %0d products",
             stage_sweeps[0].size(), stage_sweeps[1].size(), stage_sweeps[2].size(), cases);

    position = '0;
    sample   = '0;
    errors   = 0;
    checks   = 0;

    check_tables();
    sweep_products();
    check_products();

    $display("twiddle_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "twiddle_tb: %0d errors", errors);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
