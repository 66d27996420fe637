# registers whose value release 2.0 changes against release 1.4, one a line with its reason
# none: the revision adds clock gates and leaves every load condition and SRAM enable as it was
