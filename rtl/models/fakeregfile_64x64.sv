// Behavioural simulation model of the ASAP7 fakeregfile_64x64 1R1W register file with a bit write mask.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_fault(mem[raddr_in]);
    end
  end

  // READ FAULTS
  // The plusarg ram_faultN=SCOPE:BIT:KIND[:UNTIL_NS], for N from 0 to 3, makes every read return BIT
  // stuck at 0 or 1 (KIND 0 or 1) or inverted (KIND flip), until UNTIL_NS if given. SCOPE is a
  // dotted list of names that must appear in this order in the RAM's instance path. A list rather
  // than a whole path also finds the RAM in a flattened netlist, whose names carry extra prefixes.
  localparam int FAULTS = 4;

  int      fault_bit [FAULTS];      // -1 where the plusarg does not name this RAM
  int      fault_kind [FAULTS];     // 0 or 1 stuck, 2 inverted
  realtime fault_until [FAULTS];
  string   path;

  function automatic string fault_field(string text, int index);
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ":") begin
        if (count == index) return text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    return "";
  endfunction

  function automatic bit in_path(string path, string scope);
    int position;
    int start;
    position = 0;
    start = 0;
    for (int i = 0; i <= scope.len(); i++) begin
      if (i == scope.len() || scope[i] == ".") begin
        string name;
        bit    found;
        name = scope.substr(start, i - 1);
        found = 0;
        for (int j = position; j + name.len() <= path.len() && !found; j++) begin
          if (path.substr(j, j + name.len() - 1) == name) begin
            found = 1;
            position = j + name.len();
          end
        end
        if (!found) return 0;
        start = i + 1;
      end
    end
    return 1;
  endfunction

  initial begin
    path = $sformatf("%m");
    for (int n = 0; n < FAULTS; n++) begin
      string text;
      string kind;
      string position;
      string ending;
      fault_bit[n] = -1;
      fault_kind[n] = 0;
      fault_until[n] = 1.0e18;
      if ($value$plusargs($sformatf("ram_fault%0d=%%s", n), text) && in_path(path, fault_field(text, 0))) begin
        position = fault_field(text, 1);
        kind = fault_field(text, 2);
        ending = fault_field(text, 3);
        fault_bit[n] = position == "" ? -1 : position.atoi();
        fault_kind[n] = kind == "0" ? 0 : kind == "1" ? 1 : 2;
        if (ending != "") fault_until[n] = ending.atoreal();
        if (fault_bit[n] < 0 || fault_bit[n] >= 64 || (kind != "0" && kind != "1" && kind != "flip"))
          $fatal(1, "%s: ram_fault%0d=%s is not SCOPE:BIT:KIND[:UNTIL_NS]", path, n, text);
      end
    end
  end

  function automatic logic [63:0] read_fault(logic [63:0] data);
    for (int n = 0; n < FAULTS; n++) begin
      if (fault_bit[n] >= 0 && $realtime < fault_until[n]) begin
        data[fault_bit[n]] = fault_kind[n] == 2 ? !data[fault_bit[n]] : fault_kind[n][0];
      end
    end
    return data;
  endfunction

endmodule
