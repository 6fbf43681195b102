# Writes one named mutant of an RTL module, as a copy under another module name, for the equivalence proofs.
import argparse
import pathlib
import sys

# NAME: (source, module, [(text, replacement), ...]). Each text must occur exactly once in the source.
MUTANTS = {
    # Mutant draw of the tile: accumulator 2, select of shift stage 1 at bit 26 inverted.
    "accum_bit26": ("rtl/attn_tile_accum.sv", "attn_tile_accum", [(
        "assign shifted[k+1][i] = rescale_copy[d][i/SLICE_W][k] ? shifted[k][ACC_W-1] : shifted[k][i];",
        "assign shifted[k+1][i] = (rescale_copy[d][i/SLICE_W][k] ^ (d == 2 && k == 1 && i == 26)) ? shifted[k][ACC_W-1] : shifted[k][i];",
    )]),
    # Bad input: the same select inverted at bit 21, which three products can set apart from bit 23.
    "accum_bit21": ("rtl/attn_tile_accum.sv", "attn_tile_accum", [(
        "assign shifted[k+1][i] = rescale_copy[d][i/SLICE_W][k] ? shifted[k][i + (1 << k)] : shifted[k][i];",
        "assign shifted[k+1][i] = (rescale_copy[d][i/SLICE_W][k] ^ (d == 2 && k == 1 && i == 21)) ? shifted[k][i + (1 << k)] : shifted[k][i];",
    )]),
    # Mutant draw of the top: late_q stuck at 0 in the load enable of frame_buf_q alone.
    "sequencer_late": ("rtl/attn_sequencer.sv", "attn_sequencer", [
        ("      frame_buf_q   <= gather_buf_q;\n", ""),
        ("    if (frame_end & !late_q & !late_start) begin\n      frame_patch_q <= gather_patch_q;\n",
         "    if (frame_end & !late_start) begin\n      frame_buf_q   <= gather_buf_q;\n    end\n"
         "    if (frame_end & !late_q & !late_start) begin\n      frame_patch_q <= gather_patch_q;\n"),
    ]),
    # Bad input: the key issue stage copies the gathered head's buffer instead of the frame's.
    "sequencer_key_buf": ("rtl/attn_sequencer.sv", "attn_sequencer", [(
        "    k0_buf_q        <= frame_buf_q;",
        "    k0_buf_q        <= gather_buf_q;",
    )]),
    # Mutant draw of the tile: reset_n[1] stuck at 1 in the reset of the scale copies of the pass-first mark.
    "tile_scale_first": ("rtl/attn_tile.sv", "attn_tile", [(
        "      if (!reset_n[1]) begin\n        scale_first[c] <= 1'b0;",
        "      if (1'b0) begin\n        scale_first[c] <= 1'b0;",
    )]),
    # Mutant draw of the tile: reset_n[1] stuck at 1 in the reset of the pass-first pipeline.
    "tile_pass_first": ("rtl/attn_tile.sv", "attn_tile", [(
        "    if (!reset_n[1]) begin\n      pass_first <= '0;",
        "    if (1'b0) begin\n      pass_first <= '0;",
    )]),
    # Mutant draw of the tile: reset_n[2] stuck at 1 in the reset of the group-last copies.
    "tile_group_last": ("rtl/attn_tile.sv", "attn_tile", [(
        "      if (!reset_n[2]) begin\n        max_group_last[c] <= 1'b0;",
        "      if (1'b0) begin\n        max_group_last[c] <= 1'b0;",
    )]),
    # Mutant draw of the tile: the fourth reset copy, which resets the pass-last pipeline, stuck at 1.
    "tile_reset_copy": ("rtl/attn_tile.sv", "attn_tile", [(
        "      reset_n[c] <= reset_n_in;",
        "      reset_n[c] <= (c == 3) ? 1'b1 : reset_n_in;",
    )]),
    # Bad input: the key register of the tile loads the inverted key.
    "tile_key_inverted": ("rtl/attn_tile.sv", "attn_tile", [(
        "    key         <= kv_key;",
        "    key         <= ~kv_key;",
    )]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("out")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    source, module, edits = MUTANTS[args.name]
    text = (pathlib.Path(args.root) / source).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {args.name}: {count} matches in {source} for: {old}")
        text = text.replace(old, new)
    declaration = f"module {module}\n"
    if text.count(declaration) != 1:
        sys.exit(f"mutate: {args.name}: no single declaration of {module} in {source}")
    text = text.replace(declaration, f"module {module}_mutant\n")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.name}.sv").write_text(text)
    print(f"mutate: {args.name}: {len(edits)} edit(s) of {source} written to {out / (args.name + '.sv')}")


if __name__ == "__main__":
    main()
