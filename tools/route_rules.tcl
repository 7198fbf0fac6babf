# The rules stay in the database, so the checks and the ECO after the route hold to them as well.
read_rule_lef $tech_dir/router.lef
