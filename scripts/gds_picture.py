#!/usr/bin/env python3
import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="PNG of a GDS with the kit's layer colours.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--size", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.size, args.size)


if __name__ == "__main__":
    main()
