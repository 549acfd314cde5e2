# the kit's extra DRC rules, which a release of this size leaves out, on the ECO's GDS
include = "signoff/polaris_jd_eco.base.toml"
name = "polaris_jd-eco-drc"
