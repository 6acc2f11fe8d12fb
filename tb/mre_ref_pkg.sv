// Reference model types and rules

package mre_ref_pkg;

  typedef enum int {FRESH, REPLAYED, STALE, DISABLED, UNKNOWN} verdict_t;

  typedef struct {
    int serial;
    logic [31:0] handle;
    logic [9:0] group;
    logic [1:0] slice;
    logic [7:0] index;
    logic [7:0] slot;
    logic [63:0] sequence_number;
    logic [15:0] length;
    longint accept_cycle;
    int alternatives;
    int epoch [2];
    verdict_t verdict [2];
    logic [9:0] head [2];
    int count [2];
    int chosen;
    int sent;
    logic [9:0] node;
    longint first_cycle;
    bit lost;
    bit closed;
  } record_t;

  function automatic logic [1:0] slice_of(input logic [9:0] group);
    return group[1:0] ^ group[3:2] ^ group[5:4] ^ group[7:6] ^ group[9:8];
  endfunction

  function automatic string verdict_name(input verdict_t verdict);
    case (verdict)
      FRESH: return "fresh";
      REPLAYED: return "replayed";
      STALE: return "stale";
      DISABLED: return "disabled";
      default: return "unknown";
    endcase
  endfunction

  // Anti-replay check on one window entry
  function automatic verdict_t window_check(inout logic [127:0] window, input logic [63:0] sequence_number);
    logic [63:0] high;
    logic [63:0] bitmap;
    logic [63:0] distance;
    high = window[63:0];
    bitmap = window[127:64];
    if (sequence_number > high) begin
      distance = sequence_number - high;
      if (distance >= 64)
        bitmap = 64'd1;
      else
        bitmap = (bitmap << distance) | 64'd1;
      high = sequence_number;
      window = {bitmap, high};
      return FRESH;
    end
    distance = high - sequence_number;
    if (distance >= 64)
      return STALE;
    if (bitmap[distance[5:0]])
      return REPLAYED;
    bitmap[distance[5:0]] = 1'b1;
    window = {bitmap, high};
    return FRESH;
  endfunction

  // Copy descriptor from a template and a receiver
  function automatic logic [255:0] build_copy(input logic [255:0] template_entry, input logic [31:0] handle,
                                              input logic [15:0] length, input logic [15:0] tag, input bit last);
    logic [255:0] copy;
    copy = '0;
    copy[191:0] = template_entry[191:0];
    copy[159:144] = template_entry[159:144] + length;
    copy[223:192] = handle;
    copy[239:224] = tag;
    copy[254:240] = template_entry[206:192];
    copy[255] = last;
    return copy;
  endfunction

  // Field-by-field difference for error messages
  function automatic string copy_difference(input logic [255:0] seen, input logic [255:0] expected);
    string text;
    text = "";
    if (seen[255] !== expected[255]) text = {text, $sformatf(" last %0d/%0d", seen[255], expected[255])};
    if (seen[254:240] !== expected[254:240]) text = {text, $sformatf(" next_hop %h/%h", seen[254:240], expected[254:240])};
    if (seen[239:224] !== expected[239:224]) text = {text, $sformatf(" tag %h/%h", seen[239:224], expected[239:224])};
    if (seen[223:192] !== expected[223:192]) text = {text, $sformatf(" handle %h/%h", seen[223:192], expected[223:192])};
    if (seen[191:160] !== expected[191:160]) text = {text, $sformatf(" version_class_flow %h/%h", seen[191:160], expected[191:160])};
    if (seen[159:144] !== expected[159:144]) text = {text, $sformatf(" payload_length %h/%h", seen[159:144], expected[159:144])};
    if (seen[143:128] !== expected[143:128]) text = {text, $sformatf(" next_header_hop_limit %h/%h", seen[143:128], expected[143:128])};
    if (seen[127:0] !== expected[127:0]) text = {text, $sformatf(" destination %h/%h", seen[127:0], expected[127:0])};
    return text;
  endfunction

endpackage
