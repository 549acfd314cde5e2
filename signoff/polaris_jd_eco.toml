include = "signoff/polaris_jd_eco.base.toml"
name = "polaris_jd-eco"

[decks]
extra_rules = false
