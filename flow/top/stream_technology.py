import sys
from pathlib import Path

import klayout.db as db


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: stream_technology.py TECHNOLOGY OUTPUT VIA_PREFIX")
    source, output, prefix = argv

    # The stock merge keeps only the DEF's cells named VIA_*, so the prefix must begin with it.
    if not prefix.startswith("VIA_"):
        sys.exit(f"stream technology: via prefix {prefix} does not begin with VIA_")

    # The setting is added as text, because a technology saved by KLayout rewrites every other reader setting.
    text = Path(source).read_text()
    if "<via-cellname-prefix>" in text or text.count("</lefdef>") != 1:
        sys.exit(f"stream technology: {source} has no single LEF/DEF section without a via prefix")
    text = text.replace("</lefdef>", f" <via-cellname-prefix>{prefix}</via-cellname-prefix>\n  </lefdef>")
    Path(output).write_text(text)

    technology = db.Technology()
    technology.load(output)
    options = technology.load_layout_options
    read_back = options.lefdef_config.via_cellname_prefix
    if read_back != prefix:
        sys.exit(f"stream technology: {output} reads back via prefix {read_back}")
    print(f"stream technology: {output} names the DEF's via cells {prefix}*")


if __name__ == "__main__":
    main(sys.argv[1:])
