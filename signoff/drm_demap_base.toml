include = ["signoff/drm_demap.limits.toml", "signoff/drm_demap_common.toml"]
design = "build/revision_base/design.json"

# the base revision's RTL, testbench and cases are a copy from eco/base/ (make REVISION=base); make signoff passes
# its flow's work folder
[vars]
flow = "build/flow_base"

[files]
synth = "$flow/results/ihp-sg13g2/drm_demap/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/drm_demap/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/drm_demap/base/6_final.gds"
