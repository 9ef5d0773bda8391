#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Kit cell models for every threshold flavor
# ============================================================================

import re
import sys
from pathlib import Path

KIT_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
FLAVORS = ("L", "SL")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUT")
    kit, out = Path(sys.argv[1]), Path(sys.argv[2])
    missing = [name for name in KIT_FILES if not (kit / name).exists()]
    if missing:
        print(f"cell models: FAIL, missing {', '.join(missing)} in {kit}")
        sys.exit(1)

    # The kit ships RVT models only. Each module is copied under the LVT and
    # SLVT names, without the primitives, which may be defined only once.
    texts = [(kit / name).read_text() for name in KIT_FILES]
    parts = list(texts)
    for flavor in FLAVORS:
        for text in texts:
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            parts.append(re.sub(r"(\bmodule\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(parts))
    print(f"cell models: {out}")


if __name__ == "__main__":
    main()
