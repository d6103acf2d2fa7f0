# ============================================================================
# psf.toml  Sign-off configuration of the base design
# ============================================================================

include = "signoff/psf.limits.toml"
design  = "design.json"
