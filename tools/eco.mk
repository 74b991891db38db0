# Team tool commands of the ECO stages

# Endpoints whose function differs between two netlists of one design, with
# registers paired by name: $(call changed_endpoints,FOLDER,GOLDEN,CANDIDATE,TOP,LIBS,CLOCKS,OUT)
# One sweep decides every compare point and lists those that differ; a plain
# comparison stops at the first differences and leaves others undecided. OUT
# lists one endpoint a line, 'data INSTANCE' or 'output PORT'. A sweep that
# leaves a point undecided, finds no difference or lists a point of another
# kind fails.
define changed_endpoints
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v && cp $(3) $(1)/in/candidate.v
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/golden.v']" \
		"  - ['in/candidate.v']" \
		"verilog_design1_top: $(4)" \
		"verilog_design2_top: $(4)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(abspath $(5))))]" \
		"registers: paired" \
		"clock: [$(subst $(space),$(comma) ,$(strip $(6)))]" \
		"search: points" \
		"report_json: report.json" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1200" > $(1)/job.yaml
	cd $(1) && { eqcheck --config job.yaml > compare.log 2>&1 && echo 0 > exit_code || echo $$? > exit_code; }
	$(PYTHON) -c 'import json, re, sys; \
		report = json.load(open(sys.argv[1])); \
		sweep = [reason for reason in report["reasons"] if reason["code"] == "points-left"]; \
		sys.exit("changed_endpoints: the comparison made no sweep of the points") if len(sweep) != 1 else None; \
		counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", sweep[0]["detail"]); \
		sys.exit("changed_endpoints: cannot read the sweep: " + sweep[0]["detail"]) if not counts else None; \
		sys.exit("changed_endpoints: %s points are not decided" % counts.group(2)) if counts.group(2) != "0" else None; \
		points = [item.split(" ", 1)[1] for item in sweep[0]["objects"]]; \
		kinds = set(item.split(" ", 1)[0] for item in sweep[0]["objects"]); \
		sys.exit("changed_endpoints: points that are not differences: %s" % (kinds - {"differs"})) if kinds - {"differs"} else None; \
		sys.exit("changed_endpoints: %d points listed of %s" % (len(points), counts.group(1))) if len(points) != int(counts.group(1)) else None; \
		bad = [point for point in points if ":" in point and not point.endswith(":data")]; \
		sys.exit("changed_endpoints: points of an unknown kind: %s" % bad) if bad else None; \
		print("\n".join("data " + point[:-5] if point.endswith(":data") else "output " + point for point in points))' \
		$(1)/report.json > $(7).tmp
	@test -s $(7).tmp || { echo "changed_endpoints: no difference listed"; exit 1; }
	mv $(7).tmp $(7)
endef
