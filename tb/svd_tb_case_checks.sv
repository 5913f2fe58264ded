// Checks of case results worked out from the written samples, beside the model's words.
`timescale 1ns/1ps
module svd_tb_case_checks;

  // BURST ALIGNMENT
  // Coefficient tap 2 of 128 and a gain of 1.0 give u = 4x. Bursts B and D are
  // written as round(60 cos(2 pi j / 8)) = 60, 42, 0, -42, -60, -42, 0, 42, so
  // I = 4 * (2 * 60 * 64 + 4 * 42 * 45) = 60960 and Q = 0, and the magnitude is
  // 60960 >> 8 = 238. Bursts A and C are written as zeros. A window that
  // started main_tap decisions off would take part of B into A and C.
  localparam int ALIGNMENT_GROUPS = 4;
  localparam int ALIGNMENT_LOUD = 238;
  localparam int ALIGNMENT_LOUD_SLACK = 3;
  localparam int ALIGNMENT_SILENT_LIMIT = 2;

  function automatic string burst_name(input int burst);
    case (burst)
      0: return "A";
      1: return "B";
      2: return "C";
      default: return "D";
    endcase
  endfunction

  task automatic burst_alignment(input int first_group);
    logic [63:0] bursts;
    int          magnitude [4];
    int          groups;
    bit          loud;
    groups = oeiras_svd_tb.servo.group_count - first_group;
    if (groups != ALIGNMENT_GROUPS)
      oeiras_svd_tb.fail($sformatf("burst_alignment: %0d groups, expected %0d", groups, ALIGNMENT_GROUPS));
    for (int group = first_group; group < oeiras_svd_tb.servo.group_count; group++) begin
      for (int reader = 0; reader < 3; reader++) begin
        bursts = oeiras_svd_tb.servo.word(group, 2 + reader);
        for (int burst = 0; burst < 4; burst++)
          magnitude[burst] = int'(bursts[16 * burst +: 16]);
        $display("burst_alignment: group %0d reader %0d A %0d B %0d C %0d D %0d",
                 group - first_group, reader, magnitude[0], magnitude[1], magnitude[2], magnitude[3]);
        for (int burst = 0; burst < 4; burst++) begin
          loud = (burst % 2 == 1);
          if (loud && (magnitude[burst] < ALIGNMENT_LOUD - ALIGNMENT_LOUD_SLACK
                       || magnitude[burst] > ALIGNMENT_LOUD + ALIGNMENT_LOUD_SLACK))
            oeiras_svd_tb.fail($sformatf("burst_alignment: group %0d reader %0d burst %s is %0d, expected %0d",
                                         group - first_group, reader, burst_name(burst), magnitude[burst],
                                         ALIGNMENT_LOUD));
          if (!loud && magnitude[burst] > ALIGNMENT_SILENT_LIMIT)
            oeiras_svd_tb.fail($sformatf("burst_alignment: group %0d reader %0d burst %s is %0d, expected at most %0d",
                                         group - first_group, reader, burst_name(burst), magnitude[burst],
                                         ALIGNMENT_SILENT_LIMIT));
        end
      end
    end
  endtask

  // WORD 6 AFTER A SHORT GAP
  // The first wedges of zones 201 to 204 see the same samples and seeds, and
  // the next start follows their gate by 12, 1, 5 and 11 cycles. Their loops
  // end in the bursts, so word 6 must be the same in all four. After a start
  // the loops hold nominal_step (0x10000) and 0, which word 6 shows as
  // 0x8000_0000_0000_0000.
  localparam logic [8:0]  GAP_REFERENCE_ZONE = 9'd201;
  localparam int          GAP_FIRST_WEDGES = 4;
  localparam logic [63:0] GAP_RESTART_WORD = 64'h8000_0000_0000_0000;

  task automatic word6_gap(input int first_group);
    logic [63:0] header;
    logic [63:0] reference;
    logic [63:0] loop_word;
    bit          found;
    int          first_wedges;
    found = 1'b0;
    for (int group = first_group; group < oeiras_svd_tb.servo.group_count; group++) begin
      header = oeiras_svd_tb.servo.word(group, 0);
      if (header[24:16] == GAP_REFERENCE_ZONE) begin
        reference = oeiras_svd_tb.servo.word(group, 6);
        found = 1'b1;
      end
    end
    if (!found) begin
      oeiras_svd_tb.fail("word6_gap: no group of the reference wedge");
      return;
    end
    if (reference == GAP_RESTART_WORD)
      oeiras_svd_tb.fail("word6_gap: the reference wedge's word 6 holds the restart values");

    first_wedges = 0;
    for (int group = first_group; group < oeiras_svd_tb.servo.group_count; group++) begin
      header = oeiras_svd_tb.servo.word(group, 0);
      loop_word = oeiras_svd_tb.servo.word(group, 6);
      if (header[24:16] < GAP_REFERENCE_ZONE || header[24:16] >= GAP_REFERENCE_ZONE + GAP_FIRST_WEDGES)
        continue;
      first_wedges++;
      $display("word6_gap: zone %0d word 6 %016h", header[24:16], loop_word);
      if (loop_word == GAP_RESTART_WORD)
        oeiras_svd_tb.fail($sformatf("word6_gap: zone %0d word 6 holds the restart values", header[24:16]));
      else if (loop_word != reference)
        oeiras_svd_tb.fail($sformatf("word6_gap: zone %0d word 6 is %016h, the reference wedge's is %016h",
                                     header[24:16], loop_word, reference));
    end
    if (first_wedges != GAP_FIRST_WEDGES)
      oeiras_svd_tb.fail($sformatf("word6_gap: %0d groups of first wedges, expected %0d", first_wedges,
                                   GAP_FIRST_WEDGES));
  endtask

endmodule
