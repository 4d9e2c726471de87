design = "build/eco/design.json"
