#!/usr/bin/env python3
# ==========================================================================
# gen_sincos_rom.py : writes rtl/psp_sincos_rom.sv from the table formula
# ==========================================================================

import math
from pathlib import Path

OUTPUT = Path(__file__).resolve().parents[1] / "rtl" / "psp_sincos_rom.sv"

HEAD = """\
// ==========================================================================
// psp_sincos_rom.sv : cosine and sine table, from gen_sincos_rom.py
// ==========================================================================

module psp_sincos_rom (
  input  logic [7:0] angle,
  output logic [8:0] cos_value,
  output logic [8:0] sin_value
);

  logic [17:0] table_word;

  // Rounded to nearest, unity is 256
  always_comb begin
    case (angle)
"""

TAIL = """\
    endcase
  end

  assign cos_value = table_word[17:9];
  assign sin_value = table_word[8:0];

endmodule
"""


def table_value(function, angle):
    return math.floor(256 * function(2 * math.pi * angle / 1024) + 0.5)


def main():
    lines = []
    for angle in range(256):
        label = f"8'd{angle}".ljust(6)
        cosine = table_value(math.cos, angle)
        sine = table_value(math.sin, angle)
        lines.append(f"      {label} : table_word = {{9'd{cosine}, 9'd{sine}}};\n")
    OUTPUT.write_text(HEAD + "".join(lines) + TAIL)


if __name__ == "__main__":
    main()
