a35e9c7135705e8509de170964171ca6  build/flow/results/asap7/dmc_capture/base/6_final.def
b7f1bd8900f76b56e3009f2884582cf1  build/flow/results/asap7/dmc_capture/base/6_final.v
b7f18a4d22ce7a565ba03174c1219538  build/flow/results/asap7/dmc_capture/base/dmc_capture.lef
bf59ce88bbdbdcee2622538786f98526  build/flow/results/asap7/dmc_top/base/6_final.def
accdd340d18c730312dc4f1c99ca4919  build/flow/results/asap7/dmc_top/base/6_final.v
