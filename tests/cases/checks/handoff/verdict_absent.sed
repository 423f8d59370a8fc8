# file: report.json
# expect: holds no verdict
s/"verdict": "PASS", //
