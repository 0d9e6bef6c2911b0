# Partition floorplan with an extra hash table

# Add a third hash table, which the recorded utilization does not count
set master [[ord::get_db] findMaster fakeram_256x128]
odb::dbInst_create [ord::get_db_block] $master utilization_case_table
puts "Case: utilization_case_table ([$master getName]) added"
