#!/usr/bin/env python3
"""Write the two RTL copies of the lockstep run: the reference and the mutable copy."""

import glob
import os
import re
import sys

SELECT = '    integer mutant;\n    initial if (!$value$plusargs("mutant=%d", mutant)) mutant = 0;\n\n'

# file, text, replacement; each text must occur exactly once
MUTATIONS = [
    # 27: bit 1 of 'carry_1b & carry_1c' inverted, in root_square_mult only
    ("smi_scalar_mult.v",
     "    parameter PAIR_SUM = 0\n",
     "    parameter PAIR_SUM = 0,\n    parameter MUTABLE = 0\n"),
    ("smi_scalar_mult.v",
     "| (carry_1b[32:0] & carry_1c[32:0]) |",
     "| ((carry_1b[32:0] & carry_1c[32:0]) ^ ((mutant == 27 && MUTABLE != 0) ? 33'd2 : 33'd0)) |"),
    ("smi_scalar_unit.v",
     "        .B_SIGNED (0)\n    ) root_square_mult (",
     "        .B_SIGNED (0),\n        .MUTABLE (1)\n    ) root_square_mult ("),
    # 28: bit 25 of the zero table entry inverted
    ("smi_scalar_unit.v",
     "table_data <= zero_pipe[1] ? 36'd0 :",
     "table_data <= zero_pipe[1] ? ((mutant == 28) ? 36'h002000000 : 36'd0) :"),
    # 96: the aligner read condition of read_pair stuck at 1
    ("smi_group_store.v",
     "if (aln_req & ~aln_we & ~hold_off)",
     "if (((aln_req & ~aln_we) | (mutant == 96)) & ~hold_off)"),
    # 97: valid_s4 of lane 1 set instead of cleared in reset
    ("smi_lane.v",
     "            valid_s4 <= 1'b0;\n",
     "            valid_s4 <= (mutant == 97) && (INDEX == 1);\n"),
    # 101: enable of issue_tone inverted
    ("smi_scalar_unit.v",
     "            issue_tone <= tag_pipe[16][7:2];\n",
     ""),
    ("smi_scalar_unit.v",
     "    // R2 = (R^2 + 2^15) >> 16, ready in cycle 18\n",
     "    always @(posedge clk) begin\n        if (valid_pipe[15] ^ (mutant == 101))\n"
     "            issue_tone <= tag_pipe[16][7:2];\n    end\n\n"
     "    // R2 = (R^2 + 2^15) >> 16, ready in cycle 18\n"),
    # 105: waiting stuck at 0 in the take condition
    ("smi_core_ctrl.v",
     "wire take = start_request & armed & ~active & ~waiting;",
     "wire take = start_request & armed & ~active & ~(waiting & (mutant != 105));"),
    # Bad inputs for the reset checks of the bench, above 900
    # 901: each domain's logic leaves reset one edge late
    ("reset_sync.v",
     "    assign rst = ~domain_n;\n",
     "    reg late_n;\n\n    always @(posedge clk) begin\n        late_n <= domain_n;\n    end\n\n"
     "    assign rst = ~(domain_n & (late_n | (mutant != 901)));\n"),
    # 902: START accepted while STATUS reads busy
    ("smi_regs.v",
     "wire start_accepted = write_start & ~core_busy & ~start_request;",
     "wire start_accepted = write_start & (~core_busy | (mutant == 902)) & ~start_request;"),
    # 903: dropped set by the register reset
    ("smi_regs.v",
     "        if (reg_rst)\n            dropped <= 1'b0;",
     "        if (reg_rst)\n            dropped <= (mutant == 903);"),
    # 904: a START lost to a core reset leaves no mark
    ("smi_regs.v",
     "else if (write_start | (start_request & core_reset))",
     "else if (write_start | (start_request & core_reset & (mutant != 904)))"),
]


def main():
    rtl, out = sys.argv[1], sys.argv[2]
    sources = {os.path.basename(path): open(path).read() for path in sorted(glob.glob(os.path.join(rtl, "*.v")))}
    names = [re.search(r"^module\s+(\w+)", text, re.M).group(1) for text in sources.values()]
    os.makedirs(os.path.join(out, "ref"), exist_ok=True)
    os.makedirs(os.path.join(out, "mut"), exist_ok=True)

    # reference: only the top is renamed
    for file, text in sources.items():
        text = re.sub(r"^module\s+alassio_smi\b", "module ref_alassio_smi", text, flags=re.M)
        open(os.path.join(out, "ref", file), "w").write(text)

    # mutable copy: every module renamed, mutations behind +mutant=N
    mutable = dict(sources)
    for file, old, new in MUTATIONS:
        count = mutable[file].count(old)
        if count != 1:
            sys.exit("%s: %d matches for %r" % (file, count, old))
        mutable[file] = mutable[file].replace(old, new)
    for file, text in mutable.items():
        if "mutant" in text:
            header_end = text.index(");\n", text.index("module ")) + 3
            text = text[:header_end] + "\n" + SELECT + text[header_end:]
        for name in names:
            text = re.sub(r"\b%s\b" % name, "mut_" + name, text)
        open(os.path.join(out, "mut", file), "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
